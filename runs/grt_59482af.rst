Global routing with repair at 59482af
=====================================

``make grt`` (8 threads) on a worktree holding the changes of 59482af on top of 26ad4dd, from synthesis
on, since the flow settings changed. The changes answer the routed timing of the ae6770e run (review
entries 49 and 51): hard blockages in the gap between rows B and C, Metal2 derated 0.35 instead of 0.5
for global routing, and the flow's repair on global-route parasitics. Detailed routing of this database
was started after the landing's cut-off and is not part of this record; no sign-off check has read it.

Why
---

The routed ae6770e layout was read net by net. The worst setup path (-9.93 ns at sign-off) ends at
``u_core.u_qm.u_queue.reas_addr[1]``: an ``sg13g2_a221oi_1`` south of row C at y = 1123 um drives a net whose
sink is in channel Q at y = 1833 um. Its route runs east along y = 1134 um to x = 3666 um, beyond the
core's east edge, up past rows C and B, and back west: about 2.5 mm of wire, 0.53 pF, for a placement
estimate of about 0.3 mm. Counting the routed upright segments that pass y = 1300 um (inside row C):

==============================  ===========  ============
passage                         signal nets  clock nets
==============================  ===========  ============
central channel                 314          23
round the west end              69           12
round the east end              81           17
==============================  ===========  ============

Some of the clock nets start at tree buffers that the tree builder put in the gap between rows B and C
(``clkbuf_8_200__f`` at y = 1428.8 um, its five leaf buffers at y = 1092 to 1172 um, south of row C). The
gap had a soft blockage, which the tree builder's legalization does not keep free.

What changed
------------

- ``flow/rows.tcl``: the gap between rows B and C has hard blockages west and east of the central
  channel; the channel keeps its soft blockage for repeaters.
- ``flow/grt.tcl`` (new, before global routing): Metal2 derated 0.35. A region adjustment over the
  central channel alone was tried first and stopped: the router warned ``GRT-0114 Underflow in reduce:
  cap, reducedCap: 0, 65535`` on the gcells at the macro edges and then counted 5,578,476 Metal2 and
  6,320,037 Metal4 resources against the layers' 1,836,249 and 1,855,640.
- ``flow/config.mk``: ``SKIP_INCREMENTAL_REPAIR = 0``.

Results
-------

==================================  =====================================================================
step                                result
==================================  =====================================================================
placement                           408 crossing nets, 588 channel tracks; 41 repeaters kept in the channel
floorplan check                     passes (no cell other than repeaters in the channel or the gap)
early sign-off run                  SIGNOFF PARTIAL, 3 passed, exit 0
clock tree (flow view)              setup -0.97 ns, TNS -2.18 ns; 3,389 hold buffers
global routing                      228 s, no overflow after 16 extra rounds
repair_design on the routes         950 s: 58 slew and 64 capacitance violations, 97 buffers in 95 nets
repair_timing on the routes         2295 s: 32 setup endpoints mended (-> +0.005 ns); hold left at -0.525 ns
                                    (``u_core.u_mem_look1/rdata[17]`` scan input), 89 hold buffers
antenna repair                      241, 11 and 1 jumpers, 135 and 7 diodes
stage total                         3,795 s
final flow view (slow, 2 corners)   setup -1.50 ns, TNS -7.45 ns
==================================  =====================================================================

The worst path after repair is a reset recovery path from ``u_core.u_rst_clk.stage2`` through the
synchronized reset's buffer tree (``sg13g2_buf_1`` and ``buf_2`` stages at 1 to 1.5 ns of slew), which the
setup repair does not treat. The route guides of this run send 118 nets round the rows' ends on Metal2
and Metal4 (43 west, 75 east) and 418 through the central channel.

Read from the report and left open:

- The clock root net from the ``clk`` pad's repeater ``wire16120`` to ``clkbuf_regs_0_clk`` has 1.26 ns of
  wire delay and 2.40 ns of slew at its sink; its routing has not been read. The flow's skew report
  gives clk 4.82 ns (a payload bank's write register at 6.29 ns against the bank's own clock pin at 1.65
  ns).
- Hold after the repair at global routing is -0.525 ns at a scan input.
- The repair at global routing took 54 minutes, most of it in hold repair (2,010 passes).
