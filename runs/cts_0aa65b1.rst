Clock trees at 0aa65b1
======================

``make finish`` on a worktree at 0aa65b1 (8 threads): the RTL of 94212d3 with the scan chains stitched,
channel Q at 440 um, the forwarded clocks on repeaters of their own, and ``repair_design`` before timing
repair at the tree. Placement gave the figures of the a41f9b2 record (0 overflowing gcells, 361 crossing
nets). This record stops at the clock tree; the run was still in global routing when it was written, and
its routing is for a later record.

From the tree step: register leaves of ``clk`` at 3.63 ns on average (slow corner), the forwarded clocks'
muxes at 2.18 ns. Repair inserted 3,520 hold buffers and left setup at +0.53 ns and hold at +0.09 ns in the
flow's own view.

Macro clock pins, slow corner, against the 3.63 ns of the leaves: pay2 2.43, pay5 2.46, desc 2.47, the
lookup ways 2.55 to 2.76, pay1 3.08, pay4 3.14, pay0 3.35, reas 3.62, link 3.67, pay3 3.69 ns. Seven are
0.9 to 1.2 ns early; pay0, reas, the link memory and pay3 are not, as at 915563e.

``scripts/bus_timing.tcl``, one corner a session, placement parasitics::

   bus outputs slow: worst setup -1.605 ns, worst hold 0.891 ns
   bus outputs fast: worst setup 2.338 ns, worst hold -0.638 ns

The repeaters made the forwarded clocks leave the root properly but did not narrow the bus output
window: it still misses at both corners, for the reasons given in the 915563e record.
