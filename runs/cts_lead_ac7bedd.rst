Memory clock lead at the tree step
==================================

The clock tree check holds each memory clock pin's lead over the mean clock of that memory's own pin registers to
the window of the specification (section Clocks and modes, memory clock offset): 1.11 to 5.45 ns at the slow corner
and 0.54 to 1.97 ns at the fast corner. The tree step attaches the memory clock pins to a branch that aims a given
lead ahead of the mean register leaf (``attach_early_sinks`` in flow/post_cts.tcl). The tree step of the build of
e9a34b4 (placement of 314930f, aim 1.0 ns) was repeated on a copy of its placed database with aims of 1.8 and 2.4 ns,
the rest of the flow unchanged, and each database was read by the check (placement estimates)::

    FAIL macro clock offset: macro clock pins 1.079 to 1.948 ns ahead of the mean of their memory's 76 to 220
    pin registers, window 1.11 to 5.45 ns; 2 of 26 pins miss: u_core.u_mem_link/u_macro/A_CLK 1.079, ...

=========  ================  ===========  ================  ===========  ===============  ==============
aim (ns)   slow lead (ns)    slow misses  fast lead (ns)    fast misses  flow setup (ns)  flow hold (ns)
=========  ================  ===========  ================  ===========  ===============  ==============
1.0        0.724 to 1.583    8 of 26      0.309 to 0.633    16 of 26     -0.98            -0.16
1.8        1.079 to 1.948    2 of 26      0.434 to 0.833    6 of 26      -0.87            -0.26
2.4        1.076 to 1.966    2 of 26      0.420 to 0.836    6 of 26      -0.82            -0.26
=========  ================  ===========  ================  ===========  ===============  ==============

The setup and hold columns are the flow's own two-corner view after the tree step's repair, with the forwarded
clocks mixing corners; the routed repair and sign-off judge them later. An aim beyond 1.8 ns gains nothing: the
memories already hang on the earliest point of the trunk that reaches them, and the link memory, whose branch is
the longest, stays at 1.08 ns (slow) and 0.42 ns (fast). The fast corner binds, since the tree's delays shrink to
about 0.42 of the slow corner's while the window's lower edge shrinks only to 0.49 of it. flow/post_cts.tcl takes
1.8 ns from ac7bedd; the build of e9a34b4 keeps 1.0. The misses that remain need an earlier tap for the link,
reassembly and payload bank 3 memories (or later register leaves), which was not tried. Sign-off closed setup and
hold into every memory at aa61a90 with these leads, so the misses are against the window's worst-case terms, not
against a failing path.
