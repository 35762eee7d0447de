Runs
====

The RTL was frozen at ab084c2, after the changes that the first full pass called for (review entries 43
and 45); route_ae6770e is the first layout of the frozen RTL. A later RTL change needs a reason from a
report, a review entry or a failing test: cf4dac7 changed the CAM size and the queue's forwarded empty decision
(entries 65 and 66, rtl_cf4dac7), and 0ce7487 mended three faults found after release 1.0.1 (entries 94 to 96,
release_1.0.2).

One line a run that decided something. Timing is setup at the slow corner and hold at the fast corner in func mode;
"ideal" means before the clock tree. The records beside this table give the tool lines and the diagnosis.

=========================  ========  ==========  ==========  ==========  ============  =====  ==========  ===================================
run                        commit    stage       WNS (ns)    TNS (ns)    hold (ns)     DRC    area (um2)  overflow
=========================  ========  ==========  ==========  ==========  ============  =====  ==========  ===================================
pad_filler_drc             --        pad rows    --          --          --            0      --          --
trial_placement_density    --        placement   --          --          --            --     --          zero at density 0.35
trial_supply_vias          --        floorplan   --          --          --            --     --          channel 474 to 588 tracks
trial_wrapper_registers    --        synthesis   --          --          --            --     --          --
synthesis_cell_count       3a9993d   synthesis   --          --          --            --     --          --
rtl_first_placement        4bce9ea   placement   -11.2       -1787       not judged    --     1,103,932   not finished
rtl_place_0ac6e75          0ac6e75   placement   -17.07      -1849.78    -0.77 ideal   --     3,897,655   3,627 gcells          
rtl_place_fe8368f          fe8368f   placement   -10.04      -2237.24    -0.32 ideal   --     3,898,856   8,106 gcells (ten rounds)
place_closure_55416d5      55416d5   placement   -0.02       -36.16      -0.77 ideal   --     3,896,268   0 (30 rounds)
cts_915563e                915563e   clock tree  -0.06 flow  --          +0.10 flow    --     4,094,225   0 after the tree
route_915563e              915563e   routed      -6.47 flow  -510.42     see record    0      4,094,225   0
place_e6a73fb              e6a73fb   placement   0.00        --          --            --     --          288 gcells (30 rounds)
place_a41f9b2              a41f9b2   placement   +0.14       --          --            --     --          0 (30 rounds)
cts_0aa65b1                0aa65b1   clock tree  +0.53 flow  0.00        +0.09 flow    --     --          0 at placement
cts_ae6770e                ae6770e   clock tree  +0.34 flow  0.00        +0.10 flow    --     --          0 (19 extra rounds)
route_ae6770e              ae6770e   repaired    -9.93       -154.9      -0.07         0      --          0
grt_59482af                59482af   global rt   -1.50 flow  -7.45       -0.53 flow    --     --          0 (16 extra rounds)
signoff_e614824            e614824   sign-off    -9.93       -154.9      -0.07         --     --          --
signoff_f9474ae            f9474ae   sign-off    -2.73       -149.4      +0.087        --     --          0
signoff_5f5acf5            5f5acf5   sign-off    -0.83       -3.96       +0.036        0      4,116,553   0
signoff_aa61a90            aa61a90   sign-off    -0.45       -1.92       +0.013        0      4,138,703   0
signoff_11699ca            11699ca   sign-off    -0.0095     -0.0095     -0.0048       1      4,124,476   0
signoff_adbb899            adbb899   sign-off    +0.047      0.00        +0.055        0      4,125,247   0
signoff_b354eac            b354eac   sign-off    +0.0066     0.00        +0.043        0      4,118,806   0
signoff_5a68751            5a68751   sign-off    +0.047      0.00        +0.053        0      4,122,224   0
release_1.0                caab2e2   release     +0.047      0.00        +0.053        0      4,122,224   0
repeat_769f103             3760986   part        +0.018      0.00        +0.034        --     --          0
signoff_3760986            3760986   sign-off    +0.018      0.00        +0.034        0      4,122,348   0
release_1.0.1              1948749   release     +0.018      0.00        +0.034        0      4,122,348   0
signoff_0ce7487            0ce7487   sign-off    +0.018      0.00        +0.056        0      4,221,334   0
release_1.0.2              9fc33ef   release     +0.018      0.00        +0.056        0      4,221,334   0
efci_route_1.0.1           188cace   ECO route   --          --          --            0 (*)  --          --
efci_route_d8d9c22         d8d9c22   ECO route   -50.7 flow  -536.68     +0.04 flow    0      --          --
bench_first_integration    3a9993d   RTL bench   --          --          --            --     --          --
rtl_cf4dac7                cf4dac7   RTL bench   --          --          --            --     --          --
rc_factors_aa61a90         aa61a90   flow view   -0.45       --          --            --     --          --
cts_lead_ac7bedd           ac7bedd   clock tree  -0.87 flow  --          -0.26 flow    --     --          --
=========================  ========  ==========  ==========  ==========  ============  =====  ==========  ===================================

The area of rtl_first_placement is standard cells alone; the others give the placer's or the final report's
design area, macros included. "flow" marks the flow's own multi-corner view after the tree, whose forwarded
clocks mix corners; sign-off times one corner a session. Placement WNS from place_closure_55416d5 on is that of
registers and macros; the bus outputs against ideal forwarded clocks are left to the tree. The DRC column of
route_915563e and route_ae6770e is the router's count; the kit's deck is in the records. route_ae6770e gives sign-off's
figures, one corner a session, after the repair on the routed database. place_e6a73fb and place_a41f9b2 have the
scan chains stitched; place_a41f9b2 is the CI run on a clean clone. signoff_f9474ae is the build of 8638626 (flow
inputs unchanged at f9474ae) with sign-off's figures in func; its overflow is that of global routing. signoff_5f5acf5 is
``make signoff`` from an empty build folder (bench of 733d20a), with sign-off's figures in func; its area is cell
and macro area. signoff_aa61a90 is the build of aa61a90 from an empty build folder, its
stages through the final report made at 3de4416, judged by ``make signoff-checks`` at 457dfce (sign-off's
figures in func, cell and macro area); shift hold, which the table leaves out, is -0.95 ns there.
signoff_11699ca is ``make signoff`` at 11699ca (stages before the routed repair made at 314930f and e9a34b4 with
the same inputs); its setup and hold figures are bus outputs, and between registers it reads +0.83 and +0.077 ns.
signoff_adbb899 is ``make signoff`` at 76a5fe3 on stages made at 379ee41 and adbb899 with the same inputs; its
setup and hold figures are bus outputs, and between registers it reads +0.807 and +0.096 ns.
signoff_b354eac is ``make signoff`` at 67436db on stages up to the placement report made at dc10fc6 with the same
inputs, then ``make signoff`` at b354eac on the same folder (slew mending stage, seal ring and fill, sign-off); its
setup and hold figures are bus outputs, and between registers it reads +0.815 and +0.090 ns.
signoff_5a68751 is ``make signoff`` at 0f1ec50 from an empty build folder through the routed repair, then ``make
signoff`` at d598946 and at 5a68751 on the same folder (slew mending stage, seal ring and fill, sign-off; the
stages before it unchanged); its setup and hold figures are bus outputs, and between registers it reads +0.808 and
+0.058 ns. release_1.0 is the release run on that build (``--release``, verdict SIGNOFF FAIL on the routing row).
repeat_769f103 is two builds of 3760986 from empty build folders (stages before the routed repair made at 57b99dd,
the repair at 3847970, the same inputs), equal at every stage and in the finished GDS; its figures are sign-off's
slack check on that layout, and between registers it reads +0.766 and +0.057 ns. Its DRC decks were not run; its
overflow is that of global routing.
signoff_3760986 is ``make signoff`` at 01c9ab4 on one of those two build folders, every stage's inputs unchanged
(status 0); its setup and hold figures are bus outputs, and between registers it reads +0.766 and +0.057 ns.
release_1.0.1 is the release run on that build (``--release``, verdict SIGNOFF FAIL on the routing row alone).
signoff_0ce7487 is ``make signoff`` at 0ce7487 from an empty build folder (status 2, on the crossings check's one
unlisted Gray bit, listed at e84d9a8); its setup and hold figures are bus outputs, and between registers it reads
+0.445 and +0.082 ns. release_1.0.2 is the release run on that build at 9fc33ef (verdict SIGNOFF FAIL on the
routing row alone); a first release run at 72ee891 also failed record on a figure that runs/signoff.csv lacked.
efci_route_1.0.1 is revision 2's stages on a copy of the final database of release 1.0.1: patch, sweep, placement
and the route stage's first detailed pass, which reached 0 violations (*) in its twentieth iteration before the
antenna repair's 76 diodes started another; nothing of it has been timed, and the first try, on the placement
before the padding, was stopped at about 3,000 violations.
efci_route_d8d9c22 is the same with the channel's mouths closed: the route stage ended each detailed pass at 0
violations in 21 minutes, and its figures are the flow's view of the routed change before the repair, whose first
round stopped with RSZ-3006.
