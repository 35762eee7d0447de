Extraction factors on the aa61a90 layout
========================================

Sign-off extracts the routed layout once with the kit's OpenRCX rules, which are nominal only, and writes each
corner's SPEF with the capacitance unit scaled: 1.12 at the slow corner, 1 at typical and 0.88 at fast (the
``*C_UNIT`` line of its corner files). The flow, until 314930f, repaired on the nominal values at every corner, so
its view after the routed repair met paths that sign-off missed (review entry 63).

The final database of the aa61a90 build and its last extraction (``round_2.spef``) were read again with the flow's
per-corner factors (flow/rc_corners.tcl, ``read_corner_spef``), in one session with both corners and the flow's
constraints of 457dfce, and compared with sign-off's report of the same layout::

    flow, factors:  -0.45  u_core.u_qm.u_queue.link_req$_DFF_PN1_/D   slow corner
    sign-off:       -0.4506 u_core.u_qm.u_queue.link_req$_DFF_PN1_/D  func, slow_1p08V_125C

========================================  ==========  ========================================
view, slow corner                         setup (ns)  worst register path
========================================  ==========  ========================================
flow, nominal extraction (eco round 2)    met         (worst -0.13 at cb_data, scan-out)
flow, corner factors                      -0.45       forward_queue to link_req
sign-off                                  -0.4506     forward_queue to link_req
========================================  ==========  ========================================

With the factors the flow's slow-corner view equals sign-off's on this path to the 10 ps that the report prints, so
the routed repair now aims at sign-off's figure, and its setup margin (0.1 ns, ``SETUP_SLACK_MARGIN``) is a margin
rather than a guess at the extraction. The fast corner was not compared path by path in this session: sign-off's
func hold at fast (+0.013 ns) comes from func.sdc, while the session used the flow's constraints, which keep
crossing hold and leave test_mode free. ``make flow-view`` times a final database in func one corner a session, for
that comparison on the next build.
