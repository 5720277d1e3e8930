Crombec-ETM constraints
=======================

Each level has one SDC for each sign-off mode, one for the flow, and the partition one more for writing its Liberty views.
All of them are in ps and fF and are arranged by clock and then by interface.
The port budgets are kept in one Tcl file for each level, which the SDCs source.

.. list-table::
   :header-rows: 1

   * - File
     - Used by
     - Scan enable and test mode
   * - etm_top.func.sdc, etm_partition.func.sdc
     - sign-off, mode func
     - 0 by case analysis
   * - etm_top.shift.sdc, etm_partition.shift.sdc
     - sign-off, mode shift
     - 1 by case analysis
   * - etm_top.flow.sdc, etm_partition.flow.sdc
     - synthesis to routing, functional periods
     - free
   * - etm_partition.views.sdc
     - the partition's Liberty views, one corner a session
     - free
   * - etm_top.budgets.tcl, etm_partition.budgets.tcl
     - every SDC of the level
     -

Clocks and common settings
--------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func and flow
     - shift
     - Level
   * - clk
     - clk
     - 1111 ps
     - 4000 ps
     - both
   * - tod_clk
     - tod_clk
     - 3200 ps
     - 4000 ps
     - top

Every SDC sets 35 ps of setup and 8 ps of hold uncertainty, and 5% early and late derates on cells and nets.
The SRAMs (fakeregfile_64x64, fakeram_256x64) have one typical view for every corner, so their cells get 10% instead.
Every input, the clocks included, is driven by BUFx4_ASAP7_75t_L, and every output drives 10 fF.
The views SDC leaves the clock pin without a driving cell, because write_timing_model adds that cell's delay to every arc of the view.

Port delays count from the mean clock arrival at the level's registers (at_mean_arrival).
The minimum delays are 0 ps throughout.

The flow leaves scan enable and test mode free, so that placement, tree and hold repair also see the shift paths behind the clock gates.
Both switch only in shift, so the flow SDC gives them the time that shift gives them, written against the functional period: 1111 - 4000 + 2000 = -889 ps at the top.
Timed at 555.5 ps instead, the reset and scan enable trees across the die would be held to about 520 ps that no mode needs.

Top budgets
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - func, ps
     - shift
   * - fab_valid, fab_data in
     - 560
     - 50% of the period
   * - fab_ready, crd_valid, crd_data, mfc_xoff out
     - 500
     - 50%
   * - tx_valid, tx_data out
     - 440
     - 50%
   * - tx_ready in
     - 560
     - 50%
   * - scan_in, scan_out, scan_en, test_mode
     - 50% of the period of their clock
     - 50%

Bit 20 of scan_in and scan_out is the tod_clk chain, so its delays count from tod_clk (1600 ps in func).

Partition budgets
-----------------

Every partition port but the transmit links is driven or read by a register of the top one hop away, in the strip directly above the partition.
The transmit links run straight from the partition's pins to the top's pins below them, and scan and test come across the top from the west edge.
Each partition budget is therefore what the top side of the path takes, estimated at SS (0.63 V, 100 C) with LVT cells, the 5% late derate and the platform's signal wire (32 ohm/um, 0.17 fF/um).
The figures are estimates from a small timing run of those cells and wires, not from a layout.

.. list-table::
   :header-rows: 1

   * - Top side of the path
     - ps
   * - SDFHx2 clock to QN
     - 60
   * - BUFx4 repeater next to it, into 100 um (18 fF)
     - 46
   * - 100 um of wire: 55 um across the strip and up to 45 um along it
     - 29
   * - top register to partition pin
     - 135
   * - 100 um of wire back to a top register, and its setup after that wire (30 + 40)
     - 70
   * - reset: synchronizer stage at the west edge, OR with test_mode, 450 um with BUFx6f every 75 um (60 + 31 + 309)
     - 400
   * - top port buffer into 10 fF and 10 um to the die edge (46, rounded up)
     - 50
   * - top port buffer behind the pin and 10 um to the partition pin (34, rounded up)
     - 35
   * - west pins to the far partition, 450 um repeated, with the top's port buffer
     - 365

The partition's budgets count from its own mean clock arrival, while the top's register may arrive up to 100 ps later, which is the specification's skew across the hierarchy.
We add that 100 ps to the paths that start or end at a top register.
It costs the partition nothing, because each of those ports is registered next to its pin.
The transmit links keep the plan's figures, because their registers are the port registers of both levels and sit on balanced leaves.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget, func
     - Derivation
     - Left inside
   * - enq_valid, enq_data, cfg_valid, cfg_write, cfg_address, cfg_write_data in
     - 235
     - 135 + 100
     - 841
   * - enq_ready, cfg_read_valid, cfg_read_data, fill_unicast, fill_multicast, fill_free, admission_valid, admission_multicast, admission_port out
     - 170
     - 70 + 100
     - 906
   * - rst_n in
     - 500
     - 400 + 100
     - 576
   * - tx_valid, tx_data out
     - 490
     - 440 + 50
     - 586
   * - tx_ready in
     - 595
     - 560 + 35
     - 481
   * - scan_in, scan_en, test_mode in, scan_out out
     - 920.5
     - 555.5 + 365
     - 155.5

The plan leaves 516 ps inside the top for tx_ready, of which the top's port buffer and wire take 35 and the partition 481.
The scan ports leave little inside in func, where the scan inputs are timed although shift is off, so each chain must start and end at a flop next to its pins.
In shift every partition port gets 2000 ps, with the same additions for the transmit links (50, 35) and for scan and test (365).
The flow gives scan enable and test mode 1111 - 4000 + 2365 = -524 ps, as at the top.

Hold across the boundary is closed at the top, whose hold repair times the top register, the strip wire and the partition's view together.
At FF the fastest top path reaches the partition pin 72 ps after its register's clock.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - scan_en and test_mode 0 by case analysis
     - func, both levels
     - the functional mode, with shift off and the resets live
   * - scan_en and test_mode 1 by case analysis
     - shift, both levels
     - the shift mode, with the scan inputs selected and the synchronized resets held off
   * - set_max_delay -ignore_clock_latency 1111 and set_false_path -hold from rst_n, tod_rst_n
     - top, every mode
     - asynchronous pins sampled as data by two-stage synchronizers, whose flight the bound keeps within one clk period
   * - set_max_delay -ignore_clock_latency 1111 and set_false_path -hold from tod_clk to clk
     - top, every mode
     - the Gray-coded time of day and the time-of-day reset flag cross on two-stage synchronizers, and one clk period keeps the skew between the Gray bits well inside a tod_clk period
   * - set_max_delay -ignore_clock_latency 1111 from scan_en, test_mode to tod_clk
     - top, flow only
     - left free, both reach the time-of-day domain, and clk and tod_clk have no common period (their hold stays checked)

There is no path from clk to tod_clk, so that direction needs no exception.

What was checked
----------------

Each SDC was read in OpenSTA on the synthesized partition netlist, on a synthesized top netlist with views of that partition written from the views SDC, and on stand-in netlists of both levels, at SS and FF, with check_setup -verbose.
Before scan stitching, the top's scan_out bits 0 to 15 are unconstrained endpoints, because the partition's unstitched chains give its views no arc to scan_out.
In shift, OpenSTA leaves the registers behind clock gates untimed (an ICG whose SE is 1 passes no rising edge); sign-off times them.
signoff run --early passed the sdc, constrained and exceptions checks on both levels in func and shift, with the partition's port limits below.
The func SDC was also read on the first placed partition, with placement parasitics and an ideal clock.
Every port budget held there but scan_out, which missed its 155.5 ps by 27 to 74 ps, because the chains end at transmit registers on the south side, about 100 um from their pins.
Nothing has been timed after the clock tree or on a routed layout yet.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Limit, ns
   * - enq_valid, enq_data, cfg_valid, cfg_write, cfg_address, cfg_write_data
     - input 0.235, func
   * - rst_n
     - input 0.5, func
   * - enq_ready, cfg_read_valid, cfg_read_data, fill_*
     - output 0.17, func
   * - tx_*
     - input 0.595 and output 0.49, func
   * - scan_*, test_mode
     - 50% in and out, every mode
   * - every port in shift
     - 50% in and out
