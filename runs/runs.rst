Runs
====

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
bench_first_integration    3a9993d   RTL bench   --          --          --            --     --          --
=========================  ========  ==========  ==========  ==========  ============  =====  ==========  ===================================

The area of rtl_first_placement is standard cells alone; that of rtl_place_0ac6e75 is the placer's design area,
macros included. No run has reached the clock tree, routing or DRC.
