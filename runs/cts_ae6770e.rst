Clock trees at ae6770e
======================

``make eco`` on a worktree at ae6770e (8 threads), the first layout run of the frozen RTL (d4bec5c and
ab084c2: the EXTEST select register and the 16 mA ``lcd_alarm`` pad), with the synchronizer pairs of the
scan chains found by connection, the bus output registers beside their pads, the memories on branches
of their own or on the trunk from the clock pad, and no maximum wire length in the repair after the tree.

Memory clock pins against the register leaves of ``clk`` (3.59 ns on average, slow corner):

=========  ==============  ============  =========================
memory     clocked from    arrival (ns)  ahead of the leaves (ns)
=========  ==============  ============  =========================
pay0       trunk stage 2   2.37          1.22
pay4       trunk stage 2   2.38          1.22
look1      tree level 1    2.40          1.20
link       trunk stage 3   2.44          1.15
pay2       tree root       2.46          1.13
pay5       tree level 1    2.51          1.08
desc       tree level 1    2.54          1.05
look2      tree level 1    2.56          1.03
reas       trunk stage 4   2.62          0.97
pay3       trunk stage 4   2.62          0.97
pay1       trunk stage 3   2.63          0.96
look3      tree level 1    2.63          0.96
look0      tree level 1    2.72          0.87
=========  ==============  ============  =========================

At 0aa65b1 pay0, reas, the link memory and pay3 arrived 0.06 ns before to 0.06 ns after the leaves; all
thirteen are now 0.87 to 1.22 ns ahead (design-review finding 10). The trunk's count of 0.45 ns per
millimetre was low: pay0 was counted at 1.45 ns from its tap and arrived at 2.37 ns.

Repair after the tree inserted 2,926 hold buffers (3,520 at 0aa65b1) and left setup at +0.34 ns and
hold at +0.10 ns in the flow's view.

Global routing of the tree step's database
------------------------------------------

The first tree of this RTL (at ab084c2, with ``repair_design -max_wire_length 500`` after the tree) did
not route globally: after 87 extra rounds in 50 minutes FastRoute still reported overflow, as at 0aa65b1.
A probe of five rounds with ``-allow_congestion`` read the cause::

   Metal2   0 / 3 / 2347
   Metal4   0 / 5 / 9490
   Total   11 / 8 / 13795      (five rounds, 7.18 m of wire)

Of the overflowing gcells, those of capacity zero lay over macro rows B and C on upright layers, on 439
nets that crossed a whole macro. 6,698 of their 13,169 gcells belonged to nets driven by the repeaters
that the maximum wire length had inserted, which legalization had put on the far side of a macro row.
Without it the same probe read 7,687 (6.90 m of wire; 6,661 at 915563e, whose chains were not
stitched), and the flow's global routing ended with no overflow after 19 extra rounds.

Bus outputs after the tree
--------------------------

``scripts/bus_timing.tcl``, one corner a session, placement parasitics::

   with the maximum wire length (ab084c2):  slow setup -0.935 ns (cb_soc), fast hold -0.394 ns (cb_parity)
   without it (ae6770e):                    slow setup -2.501 ns (cb_soc), fast hold -0.304 ns (cb_parity)

Against 1bf1493 (-1.605 and -0.638 ns) the registers beside their pads narrowed the spread of the bits.
Three bits are now worse: ``cb_soc``, ``cb_valid`` and ``fb_data[5]`` (-2.50, -2.12 and -1.42 ns) reach
their muxes through a gate that synthesis shares with other logic, so their registers stay in the core,
and the long wire from that gate has no repeater now. The other twenty bits lie between -0.94 and
+0.19 ns of setup at the slow corner and -0.30 and +0.11 ns of hold at the fast corner. For each bit,
setup at slow plus hold at fast, the room that a shift of its clock could share out, is negative, so no
single register clock closes the window; the run record of the routed design gives the reason.
