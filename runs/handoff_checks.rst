Hand-off SDC and scan chain checks
==================================

Until release 1.2 the hand-off's SDC was read back and its scan chain files were compared with the scan shift simulation by hand, and only on 1.0's hand-off.
Both are now project checks that ``make release`` runs after ``make handoff``: scripts/check_handoff_sdc.sh and scripts/check_scan_chains.py.
We developed them on the layouts and hand-off of 1.2's release run (partition P16, fixed top F5), in a scratch copy of the checkout, so nothing was written into that build.

Two corners in one session
--------------------------

flow/handoff_sdc.tcl wrote each mode's SDC from a session with SS and FF loaded.
The port budgets count from the register that at_mean_arrival finds nearest the mean arrival, and with both corners loaded it takes the register nearest the mean at both at once.
Sign-off times one corner a session, so it names another register at each corner.
Timed one corner a session, the old hand-off SDC differed from the committed SDC by up to 2.5 ps:

====================  ======================  ===============================  =======================
Level and mode        Figure                  Committed SDC, one corner        Two-corner hand-off SDC
====================  ======================  ===============================  =======================
etm_partition func    setup at SS             +11.72 ps                        +13.40 ps
etm_partition func    hold at FF              +7.30 ps                         +8.06 ps
etm_top func          hold at FF              +9.74 ps                         +8.84 ps
etm_top shift         hold at FF              +9.74 ps                         +7.75 ps
====================  ======================  ===============================  =======================

The hand-off now holds one SDC for each mode and corner, LEVEL.MODE.CORNER.sdc, each written with only its corner loaded.
Every port delay of the eight new files names the same reference register with the same value as sign-off's effective SDC of that mode and corner.

Clock gates in shift mode
-------------------------

The kit's clock gates have a falling CLK to GCLK arc with the condition ``(ENA) + (!ENA * SE)``.
With scan_en held at 1 in shift mode, OpenSTA finds that condition true and disables the unconditional arc beside it, so no rising edge leaves a gate and every gated register goes untimed.
At the top's shift FF corner the mean arrival then covered 1,565 registers instead of 6,355, at_mean_arrival took another reference register, and the worst hold path read +6.19 ps against sign-off's +9.74 ps.
Sign-off reads library copies without that condition.
The hand-off writer and the check now do the same, from run-time copies, and stop when a clock gate lacks the exact condition, so a reworded kit fails instead of passing.
With the copies, the committed SDC timed by the check gives sign-off's recorded setup and hold at both levels, in both modes and at both corners, to 0.01 ps.

Checks
------

- check_handoff_sdc.sh times, for each level, mode and corner, the committed SDC and the hand-off's SDC in sessions of their own with the hand-off's SPEF. It compares worst setup and hold, TNS, the count of failing endpoints, the worst slack of each clock and the setup and hold slack of every port, and fails when any of them differs by more than 0.01 ps, or when the hand-off holds an SDC of no mode and corner.
- check_scan_chains.py reads each level's LEVEL.scan_chains strictly and compares every chain's ports, length and inversions with what scripts/scan_shift_sim.py traces on the final database (its new ``--table`` option), and fails when a chain differs or does not shift.

On 1.2's layouts both passed: the SDC check on all 8 comparisons (502 ports a partition run, 1,212 a top run) in 468 s, the chain check on the partition's 4 and the top's 21 chains in 324 s, most of it the top's shift simulation.
They failed as they should on:

- a partition func FF SDC with the minimum input delay of cfg_address[3] moved from 0 to 5 ps (1 of 1,012 figures differ, exit 1);
- a two-corner SDC left in the hand-off folder (exit 1);
- a kit copy with one clock gate's condition reworded (exit 2 for the check, exit 1 for the writer, which wrote nothing);
- a missing per-corner SDC (exit 2);
- a top chain file with chain 5 shortened by one flop (exit 1: length 1492 against 1493 simulated);
- a partition chain file with an unparsed line, and without the file (exit 2).

Not checked: the TT corner has a SPEF and Liberty in the hand-off but no SDC, since the flow's corners are SS and FF, and the chain check compares counts and ports, not the flops' names and order.
