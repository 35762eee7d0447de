Trial placement: supply vias in the central channel
===================================================

On the first floorplan the central channel through rows B and C offered 596 upright tracks
(Metal2 and Metal4 at 0.48 um over 143.4 um), but ``flow/channel.tcl`` found only 474 free once
the supply vias were taken off. The grid joined every Metal1 rail to each 10 um TopMetal1 strap
with a via stack as wide as the strap, so each strap closed 10 um of Metal2 and Metal4 in every
row, a fifth of the upright tracks across the whole core. The global router's resource table
showed the same::

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical      1393238        464684          66.65%
   Metal4     Vertical      1412339       1127752          20.15%

Each stack feeds the cells of about 50 um of one rail, some microamperes, so a full-width stack
buys nothing. Fix: ``add_pdn_connect -max_columns 2`` for the Metal1 to TopMetal1 connection in
``flow/pdn.tcl``. The channel then had 588 free tracks for the same grid, and the trial placement
routed globally without overflow (``trial_placement_density.rst``).

===========================  ==========  ==========
figure                       full        2 columns
===========================  ==========  ==========
channel tracks               474         588
crossing nets (trial)        257         253
===========================  ==========  ==========

The static drop of the grid with narrow stacks was not computed here. It is judged by the sign-off
run's ir check on the routed design.
