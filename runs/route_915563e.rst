Routing and first sign-off run at 915563e
=========================================

The clock-tree database of the 915563e run (``cts_915563e.rst``) was routed with the repair after global
routing skipped (``SKIP_INCREMENTAL_REPAIR``, since committed), and the sign-off command was run on the
result with every check: in one run all but the decks (``--out build/so_main``), and DRC and LVS in a run
of their own. The netlist has the queue manager, ingress and management of a576d01 and no scan chains,
and the GDS has no seal ring or fill, since those came later. It is a first pass to find what the flow
and the configuration still lack, not a sign-off of the current design.

Routing
-------

Global routing 514 s with no overflow; detailed routing 3,033 s at 8 threads, 18,830 violations in the
first iteration and 0 after the sixth. Three rounds of antenna repair followed (40, 7 and 1 violations),
each with a detailed route that ended at 0. 5,020 mm of signal wire, 386,657 vias, 0 router
violations in sign-off's own check. The picture is ``route_915563e.png`` (filler cells cover the rows).

The flow's final report (both corners, extracted parasitics) gave -6.47 ns and -510 ns TNS: recovery into
the management registers from the queue reset, through ``sg13g2_buf_1`` fanout stages of up to 2.8 ns on
routed wires. Placement had buffered that net on estimated wires, and no repair ran after routing. The
tree step now runs ``repair_design`` with a 500 um wire limit and 20% margins before timing repair
(f59df3d).

Sign-off
--------

``SIGNOFF FAIL``: 12 checks passed (design, size, bench, coverage, mutants, placement, power, macros,
parasitics, corners, sdc, goals), 15 failed or stopped::

   FAIL  structure    fail undriven: 22912 undriven nets and pins ... _73636_.SCD, _73636_.SCE ...
   FAIL  equiv        fail registers: 10778 of 11456 registers' next states differ from the synthesised netlist
   FAIL  gatesim      11 of 22 items passed (all eleven runs pass on the synthesized netlist, none on the final)
   FAIL  antenna      clknet_3_4_0_boundary_capture[0]_regs on Metal2 ... (ratio 204.18, at most 200.00)
   ERROR ir           the current of _52363_, _66875_, u_delay_cb_data_0.u_stage1 and 114 more cannot be counted
   FAIL  crossings    1418 crossings with no [[crossing]] entry (func)
   FAIL  grid         234 supply pins are on no net of their kind
   FAIL  electrical   slew: 713 pins over; worst u_pad_lcd_alarm/pad 14.17 ns (at most 1.2)
   FAIL  slack        setup/func/slow: -7.98 ns, 523 of 13401 endpoints; hold/func/slow: -1.23 ns, 380 endpoints
   FAIL  clocks       port_skew/func/slow/clk: 1.23 ns (at most 0.5), u_core.u_cell_tx.cb_data[1]
   FAIL  constrained  22912 endpoints are unconstrained (the scan pins); clk to tck: no bound
   FAIL  exceptions   3 of 27 exceptions match no path in any mode
   FAIL  rtl          10569 of 11355 registers' next states differ from the RTL
   FAIL  routing      48 nets above Metal5: cb_clk on TopMetal2 at 3566.000 105.000 um ...
   ERROR record       no runs/signoff.csv

Causes, as read from the reports:

- The scan pins were unconnected, since stitching came later (e6a73fb). That alone explains structure,
  equivalence, the RTL check, gate-level simulation of the final netlist (the scan enables float) and
  the unconstrained endpoints. [[inserted]] now holds ``scan_en`` low for the comparison.
- The 117 held output delay cells had no supply: ``global_connect`` passes over dont-touch instances.
  That stopped the IR check and failed the grid check; it is mended in 0aa65b1.
- The crossings between tck and the other clocks were false paths at this commit; they are bounded
  since e6a73fb, whose early run passes the constrained and exceptions checks on the stitched placement.
- Setup at the slow corner (-7.98 ns) and the slews come from the unrepaired routed nets; hold misses
  (-1.23 ns slow, up to -3.43 ns in shift and capture) are on the memory wrapper inputs and the scan
  paths, which the flow repaired only in its own mixed-corner view.
- The bus output registers, clocked early on purpose, spread 1.23 ns from the mean leaf against the
  0.5 ns bar of the clocks check; [[timing.offset]] lists them, which this run read, and the check still
  counts them. The bus output window itself misses (setup -2.04 ns slow, hold -0.11 ns fast by
  ``scripts/bus_timing.tcl`` with the extracted parasitics).
- ``lcd_alarm``'s 4 mA pad takes 14.2 ns to slew into the board's 10 pF, outside its tables.
- The 48 nets above Metal5 are the bond pads' own pins on TopMetal2, over every signal pad; the router
  put no signal wire above Metal5.
- The crossings check lists every synchronizer, the receive FIFO's Gray pointers and the boundary
  cells' capture of asynchronous pads without a [[crossing]] entry; its drafts are in the run folder.

Power, from the workload's BIST window at the typical corner: 238.7 mW (internal 200.9, switching 37.7,
clock 41.5, macros 73.8, pads 24.8). Utilization after routing is 55.7% of the core in macros and cells;
hold buffers are 3.34% of the cell area (``scripts/check_hold_buffers.tcl``).

Own checks on the final database
--------------------------------

``scripts/check_clock_trees.tcl`` with the extracted parasitics, slow corner: clk leaves 2.17 to 4.72 ns
from the port (mean 3.34), rx_clk 1.13 to 1.68 ns, tck 1.31 to 2.04 ns. Macro clock pins 0.31 to
1.80 ns ahead of the mean leaf, 26 of 26 outside 1.0 +/- 0.1 ns; macro clock slew at most 0.068 ns. The
forwarded clocks take a leaf four repeaters below the root (fixed in e6a73fb). rx_clk reaches 1.19 ns
from its pad, over the 1.0 ns of design-review finding 19.

DRC and LVS ran in a sign-off run of their own. LVS passed, 28 of 28 items in 1,371 s::

   PASS  lvs          28 of 28 items passed, 1371 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass top/barnacle_qm: compared 934774 instances, 85444 nets and 52 ports

The DRC deck had not finished when this record was written.
