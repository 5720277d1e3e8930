Multicast flow-control limit
============================

With xoff_queue_threshold written above 60, a stopped port's multicast could hold the whole fabric link.
The walker waits at the stopped port, the replication level rises by one a cycle, and mfc_xoff follows the level two cycles later.
The fabric samples mfc_xoff at an edge and presents its next word after it, so once the level reaches the threshold it can still deliver three descriptors from the link and one from the fabric receiver.
At a threshold of 64 the queue was full before mfc_xoff stopped the fabric, the next multicast descriptor waited at the receiver's head, and fab_ready stayed low until the stopped port took traffic again.
Unicast descriptors for other ports and configuration words waited behind it, so software could not lower the threshold over the link either.

Change
------

etm_credit_gen compares the level with the written value capped at 60, the queue's 64 entries less those four descriptors.
The register keeps its 7 bits and reads back as written, and the interface gives the values that act as 60 ("Crombec-ETM interface", section "Credit generation").
xoff_free_threshold meets no fixed capacity on this path: a store that runs out of free slots makes the walker wait, and the capped queue threshold then stops the fabric in time.

Bench and proof
---------------

The locked bench's step xoff_margin (run multicast) stops port 6, sends multicast to it at thresholds 64 and 127 with the fabric keeping to mfc_xoff, and needs 16 unicast descriptors for another partition and a register read to pass within 4,000 cycles.
We ran the top's bench on three versions of etm_credit_gen:

==========================  ==============================================================
RTL                         Run multicast at the top
==========================  ==============================================================
before the limit            FAIL: at 64 and at 127, 0 of 16 unicast and 0 of 1 read passed
limit 61                    FAIL: the same at 64 and at 127
limit 60                    PASS, and every other run at both levels
==========================  ==============================================================

The bench shows one pattern of traffic.
scripts/xoff_margin_proof.sh proves the limit for every fabric that keeps to mfc_xoff, with the thresholds, free counts, walk ends and every other input of the four units free in every cycle ("Crombec-ETM project checks", section "Multicast flow control").
Induction closes, and a cover reaches the full queue in cycle 72, so the 64 entries are used exactly.
With the limit at 61, and with the RTL before the limit at a written 64, the proof fails with a counterexample in cycle 72, in which a fifth descriptor finds the queue full.

Layout P18 and T32
------------------

The change is in the top alone, so the partition's sources are those of P17.
P18 and T32 were built from RTL with the RTL and flow of commit a52f467 in one build folder, on a new machine.
P18 equals P17 in every sign-off figure, and its --record run left its rows of runs/signoff.csv unchanged.

The top's first sign-off run failed crossings alone (28 other checks passed): synthesis kept the merged bit 15 of the time-of-day counter as counter[15], where T31's netlist had gray[15], and the crossing entry named only gray[*]::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_tod.counter[15]_reg (tod_clk) to
        u_tod.gen_gray_sync[15].u_sync.first_stage_reg (clk)

The entry names both registers from commit c8ef7f2, and the RTL comment that named gray[15] was reworded in the same commit, which leaves the top's netlist unchanged byte for byte.
A second partition run followed, since the top's levels check takes a partition run as current only while no RTL file has changed.
With the entry, the top's sign-off ended SIGNOFF PASS with 30 checks, and with 29 with --record; the partition's ended SIGNOFF PASS with 29 checks, and with 28 with --record.

=========================  ===========  ===========  ===========================
Figure                     T31          T32          Source
=========================  ===========  ===========  ===========================
synthesized cells          27,578       27,704       sign-off
cell area (um2)            5,773.1      5,778.8      sign-off
wire length (um)           399,622      391,940      sign-off
setup at SS                +18.7 ps     +11.3 ps     sign-off, tx_ready[13] into u_part3
hold at FF                 +6.0 ps      +6.9 ps      sign-off
flat setup at SS           +18.7 ps     +10.4 ps     scripts/flat_timing.sh
flat hold at FF            +6.8 ps      +7.0 ps      scripts/flat_timing.sh, both modes
skew across the hierarchy  72.8 ps      53.8 ps      scripts/flat_timing.sh --clock-tree, SS
top insertion              422.3 ps     407.1 ps     the same
power                      76.83 mW     76.83 mW     sign-off
static IR drop             0.837%       0.838%       sign-off
=========================  ===========  ===========  ===========================

The top's worst setup paths are the tx_ready inputs into the partitions (+11.3 to +16.4 ps), whose budgets count from the top's mean clock arrival.
At global route T32 read setup +9.3 ps and hold +20.0 ps, and the final stage's hold swaps took hold from +3.6 to +6.6 ps by two cells, the leaf buffer clkbuf_2_1__f_clock_top_registers_0_output to LVT and the clock gate of steering entry 1 to SLVT.

Every project check of make checks passed on P18 and T32, the proof above among them, and make handoff wrote every view of both levels.
No release run was made of this build.

.. image:: images/etm_top_final_t32.png

T32 after routing.

