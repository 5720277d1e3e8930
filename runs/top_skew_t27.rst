Clock skew across the hierarchy in T27
======================================

The skew across the hierarchy was 70.4 ps at SS in 1.0 (T25) and 71.5 ps in T26, and is 83.0 ps in T27.
T27's latest sink, u_mcast_walker.gen_entry[1].body[14]_reg, hangs three buffer levels below its entry's clock gate, where the walk gate's sinks hang two below theirs.
We traced that branch on T27's rebuild in the top's build folder, from the same commit, whose clock tree check on the final SPEFs reads as T27's did::

   PASS etm_top clk SS insertion: 437.7 ps at u_mcast_walker.gen_entry[1].body[14]_reg/CLK (at most 595)
   PASS etm_top clk SS skew: 83.0 ps, u_part0/u_config.g_port[0].unicast_register[2]_reg/CLK to u_mcast_walker.gen_entry[1].body[14]_reg/CLK, 30253 sinks (at most 100)

On the late path at SS the gate's output is at 342.4 ps and the register's clock pin at 437.7 ps, and the middle level alone takes 33.4 ps::

   51.6  342.4 ^ u_mcast_walker.gen_entry[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   28.7  371.1 ^ clkbuf_0_u_mcast_walker.gen_entry[1].entry_clk/Y (BUFx12_ASAP7_75t_SL)
   33.4  404.5 ^ clkbuf_2_2_0_u_mcast_walker.gen_entry[1].entry_clk/Y (BUFx12_ASAP7_75t_SL)
   30.0  434.5 ^ clkbuf_4_10__f_u_mcast_walker.gen_entry[1].entry_clk/Y (BUFx12_ASAP7_75t_SL)

Cause
-----

Each of the walker's two entries has one clock gate for 114 registers (55 of body, 15 of target, 12 of select and 32 of copies).
Body and target stand around the gate, which is placed at the middle of its sinks (x 242 to 277 um).
The select and copies bits stand beside the space and credit checks of their ports and partitions, at both ends of the walker (x 191 to 218 and 285 to 299 um).
The tree builder splits a gate's sink region as an H-tree and buffers a branch once the wire from the gate to its leaves grows long.
Over the entry's 107.5 um its first split runs 20 units each way (6 in the walk gate's tree), and a buffer stands at the end of each arm, 22 to 29 um from the gate::

   [INFO CTS-0023]  Original sink region: [(191527, 110840), (298987, 130539)].
   [INFO CTS-0098] Clock net "u_mcast_walker.gen_entry\[1\].entry_clk"
   [INFO CTS-0102]  Path depth 3 - 3

Every sink of a gate gets the same depth, so the body registers beside the gate pay for the far copies.
Entry 0 has the same tree, and the two take turns as the latest sink (entry 0 at SS and entry 1 at FF after global route).
They are the only gated nets of the 134 with three levels.
We ran the tree builder again on entry 1's net alone, in a scratch session on the placed database with the flow's settings:

=====================================  =====  =============  ======  ======
Net                                    Sinks  Region (um)    H-tree  Buffer
                                                             levels  levels
=====================================  =====  =============  ======  ======
entry 1 as placed                      114    107.6 x 20.8   4       3
two body registers taken off           112    107.6 x 20.8   3       3
select and copies moved by the body    114    34.8 x 15.1    4       2
body and target only                   70     34.8 x 15.1    3       2
select and copies only                 44     107.6 x 7.0    2       2
walk gate as placed                    55     31.1 x 13.0    2       2
=====================================  =====  =============  ======  ======

The third level needs both the wide region and a tree of three or more splits, and the sink count alone does not add it.
The walker's control gate, with 48 sinks over 104.3 um, stops at two H-tree levels and two buffer levels.

CTS_SCAN_HEAD_LEAVES takes no part.
The flow chooses the chain heads after the tree is built, and every chain of the top starts on its first leaf (``scan chain 16 (clk): starts on its earliest leaf``).
The tree stage run again in a scratch folder with the setting at 4 gave a database equal to the rebuild's in every instance, master, place and connection (42,789 instances), and the same log apart from run times.

Figures
-------

With T27's rebuild's final SPEF and the partition's views, at SS:

==================  =====  ======  ===========  ==========  ==============
Gate                Sinks  Levels  Spread (um)  Mean (ps)   Insertion (ps)
==================  =====  ======  ===========  ==========  ==============
gen_entry[0]        114    3       107.7x20.2   401.7       435.9
gen_entry[1]        114    3       107.6x20.8   403.4       437.7
walk                55     2       31.1x13.0    369.4       400.8
gen_start_entry[0]  64     2       28.0x9.4     371.7       402.0
copy                70     2       34.0x15.1    363.3       391.9
==================  =====  ======  ===========  ==========  ==============

The entry gates' inputs arrive within 1 ps of the walk gate's, so the 34 ps between their means is the extra level and its wire.
The next latest sink of the top stands 24.4 ps before entry 1 (gen_steer[1] multicast entry 6 at 382.8 ps).
The entries hang on tap clock_top_gates_1, whose mean the tap delays cannot lower (``cts: clock_top_gates_1 takes 0 delay buffers, mean arrival 253.9 ps against 242.7`` at FF).

No flow change is made for 1.1, since the release is frozen and a metal-only fix can neither move nor add a clock buffer, and the skew keeps 17.0 ps of its 100 ps limit.

What was not checked
--------------------

- The databases of T26 and of 1.0 are not kept, so the entry's depth there was not read, and P13's views are gone, so T26 could not be built again. The latest sink of 1.0 was already entry 1's copies[0]_reg (406.9 ps), which points to the same branch.
- Where the 11.5 ps between T26 and T27 comes from is therefore not shown.
- The scratch tree stage ran outside make, because the top's stage rules call the partition's make, which would take a build folder given on the command line as its own.
