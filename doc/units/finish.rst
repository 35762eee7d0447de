Seal ring and fill
==================

The GDS that the final stage of the flow writes (``6_1_merged.gds``) holds the cells, macros, pads and
wiring of the database and nothing else. ``make finish`` adds the kit's seal ring and the fill that
the kit's density rules need, and writes ``6_2_finished.gds`` beside it, which is the GDS that
sign-off reads and the one handed off. Both additions go into the top cell ``barnacle_qm`` as child
cells, so no cell stands above it, and neither is in the database.

Seal ring
---------

The seal ring is the kit's ``sealring`` cell, made by the kit's own script at the size of the die
in ``flow/config.mk`` (4006 x 2957 um). Its boundary is the die edge. Its metal ring lies 32.2 to
36.4 um inside the edge, and its stepped corners reach 53.2 um in from both edges. The bond pads
start 70 um inside the edge and the pad cells 140 um, so the bond pads stand 33.6 um clear of the
ring, more than the 25 um that the kit recommends for wire bonding. ``flow/fill.py`` stops unless
the ring's boundary equals the die given to it.

Fill
----

``flow/fill.py`` fills everything inside the seal ring with a 5 um margin. Activ and GatPoly fill
goes only outside the outline of every cell (standard cells with their fillers, macros, pads, I/O
fillers and bond pads) by 1.2 um, at least 1.5 um from any front-end shape and 3 um from the bond
pads' openings. Its tile of 5.0 x 5.9 um holds a 4.4 um Activ square with a 2.0 um GatPoly bar
across it, which overhangs the square by 0.3 um at both ends as the kit's own fill pattern does,
and a 2.0 um Activ square goes where that tile does not fit.

Metal fill keeps 1 um out of the outline of every macro, pad and bond pad on each layer that the cell
draws on, and 0.5 um (TopMetal1 and TopMetal2 3.5 um) plus half its own spacing away from drawn
metal. It does lie over standard cells. Each layer is filled with squares (3.0 and 1.2 um on Metal1
to Metal5, 8 and 5 um on the top metals) at the pitch that brings the layer to about 45% of the
die, since the kit allows 35 to 60% on Metal1 to Metal5 and 25 to 70% on the top metals. The
pitch follows from the drawn density that the script measures, and the smaller squares go into
what the larger ones leave where the layer is still short. The free area is worked out in tiles of
250 um on four threads.

The density rules are those of the kit's density deck, which sign-off runs with ``drc`` when
``decks.density`` is set. The figures below were measured on the placed database with its filler
cells, streamed to GDS before routing. Routing will add drawn metal on Metal2 to Metal5, and the
fill pitch follows it. The deck found no marker, neither in the global limits nor in any 800 um
window, and the filler and seal ring tables of the kit's main deck found none either.
``make finish`` took 7.4 minutes and 3.3 GB on four threads.

=========  ======  ======  =============
layer      before  after   global limits
=========  ======  ======  =============
Activ      29.7%   37.3%   35 to 55%
GatPoly    13.1%   16.6%   at least 15%
Metal1     27.6%   39.9%   35 to 60%
Metal2     13.5%   44.0%   35 to 60%
Metal3     27.6%   44.2%   35 to 60%
Metal4     29.1%   44.4%   35 to 60%
Metal5     23.9%   43.6%   35 to 60%
TopMetal1  31.1%   43.9%   25 to 70%
TopMetal2  27.6%   42.1%   25 to 70%
=========  ======  ======  =============
