Revision 2: congestion marking
==============================

Revision 2 marks congestion on the cell bus with the explicit forward congestion indication (EFCI) bit of the
cell header. While few buffer cells are free, every user-data cell that leaves on the cell bus has PTI bit 1 set,
so that the switch behind the bus can slow its sources. The host sets the point at which marking starts with one
new register. Everything else is as in revision 1. With the threshold at its reset value of 0 the chip behaves in
functional mode as revision 1 at every port, apart from its identity and the new register itself. In scan test it
does not, because the new flip-flops lengthen the scan chains (section Resets, scan and BIST).

Revision 2 is released as 1.1. It was planned as an engineering change on the routed, repaired and mended
database of release 1.0.1, and its layout stages were written for and run on that database (the build of 3760986,
at e8bdd5c). Release 1.0.2 mends three faults of the RTL (review entries 94 to 96), so revision 2's RTL is now the
RTL of release 1.0.2 with the patches of this change applied, and its layout has to start from release 1.0.2's
database, on which its stages have not been run. The RTL, bench, bench inputs, constraints, flow scripts and
sign-off configuration of the release stay as they are, and ``make`` rebuilds the release's database from them.


Congestion threshold register
-----------------------------

The congestion threshold T at 0x2006 is specified in :doc:`interface`, sections Address map and Registers. It is
accessed like the frame cap and the frame timeout. A write takes effect at once, from the cycle after the command's
dispatch cycle, and a read returns the value that the register holds in its dispatch cycle.


Marking
-------

The marking rule, the cells that are never marked, the header and HEC of a marked cell and the outcome of a
threshold write against cells already dequeued are specified in :doc:`interface`, section Congestion marking and
the table of section Requests that meet. This section and the next two give how the chip carries them out.

The F of the rule is the queue manager's ``free_count`` at the cell's decision point (section Decision point).
The free cells register reads ``free_count`` - 1, leaving out the cell that will hold the reply, so the rule is that
register's value below T, written as ``free_count`` <= T without the subtraction. Taken in 11 bits, the difference
would wrap to 2,047 at no cell free and an empty buffer would never be marked. The register itself never wraps,
because a management cell runs only while a cell is free and takes the pointer for its reply only after its
commands have run. The zero test of T is a separate term, so that threshold 0 never marks, also at no cell free.

The mark is the only change to the cell. It is loaded into ``staged_header`` with the cell, and the HEC and
``cb_parity`` are computed as in revision 1 from the header and byte as they stand, so both cover it.


Decision point
--------------

Each cell is judged once, in its dequeue, and the decision travels with the cell. A cell dequeue is chosen in cycle
23 of the queue manager round and reads its cell in cycle 5, and ``ce_valid`` is high in cycle 8, when the cell
serializer ``cell_tx`` takes it into its staging buffer (the Round and slot table section of :doc:`units/qm`).

The register ``congested`` in the management unit takes (T != 0) and (``free_count`` <= T) at every clock edge.
At the edge that ends cycle 7 it takes the comparison of ``free_count`` and T as they stand during cycle 7, and in
cycle 8 ``cell_tx`` loads it with the cell: bit 2 of ``staged_header`` (PTI bit 1) takes ``ce_pti[1]`` or
(``congested`` and not ``ce_pti[2]``). The decision point of a cell is therefore cycle 7 of its dequeue's round, the
cycle before its ``ce_valid``. The HEC is computed from ``staged_header`` when the cell moves into the shift
register, so it covers the mark.

``free_count`` counts the cells on the free-list stack and the two prefetched pointers (``buf_ptr`` and the spare).
A cell is held from the ``buf_take`` of its buffer in ingress until the push of its buffer onto the stack. During
cycle 7 of a cell dequeue's round the count stands as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - change
     - cycle of the push or take
     - in the count of cycle 7
   * - free of the cell dequeued in the previous round
     - 2
     - yes, it counts as free
   * - free of the cell being judged
     - 2 of the next round
     - no, the cell counts as held
   * - pushes of a timed-out frame or a closed queue in the previous round
     - 14, 15
     - yes
   * - push of a dropped cell or a bad frame, splice of a good frame
     - 7
     - no, a splice frees nothing and a push of cycle 7 counts from cycle 8
   * - ``buf_take`` by ingress
     - any
     - only if the pulse came in cycle 6 or earlier
   * - pop into a prefetched pointer
     - 12
     - no change, the cell stays counted

A change made in cycle 7 itself is therefore never part of the decision, and no change after cycle 7 can alter a
decision once taken.

The two cases that the interface gives as exact follow from this table. A lone cell is the only cell held in its
cycle 7. In a drain behind ``cb_xoff`` the two cells in the serializer count as free, because their buffers were
pushed in cycle 2 of the round after their dequeue, and no other cell is taken or freed during the drain.


Threshold writes and cells in flight
------------------------------------

A write to 0x2006 changes no cell that ``cell_tx`` already holds. Its staged cell and its active cell, the one on
the bus, keep the decision taken at their dequeue, whether they are running, paused by ``cb_xoff`` or about to move.
With a write dispatched in cycle w, the new threshold is used by every cell whose cycle 7 is w + 1 or later. A cell
whose cycle 7 is w or earlier keeps the old threshold even if it reaches ``cell_tx`` after the write.

The outcome at the ports is the row of :doc:`interface`, section Requests that meet. It holds at most two cells
decided before a write, the active one and the one that is staged or between its cycle 7 and its ``ce_valid``,
because a dequeue starts only while the staging buffer is empty. While ``cb_xoff`` holds the cell bus with a backlog
queued, the serializer is full and no dequeue is in flight, so the two cells that it holds are exactly those.
A management cell is executed in line order, but marking is decided at dequeue, which is why cells received before
the command cell and still queued follow the new threshold.


Identity
--------

Revision 2 raises the version field of the ID register (bits 15:8) and of the JTAG IDCODE (bits 31:28) from 1 to 2.
Both values of each revision, and the BSDL file that goes with each, are given in :doc:`interface`, sections Address
map and JTAG. The part number (0x0B0C), the manufacturer field and the CAM size in the ID register are unchanged.
The 1.0 BSDL stays as released and is still built by ``make bsdl``. The revision-2 BSDL differs from it in the
IDCODE alone. It is written by the same generator (``scripts/bsdl.py``) with the IDCODE given as an option. The
generator is a view script, which builds no database, so it is edited in place rather than patched. The option's
default is the revision-1 value, so the 1.0 file comes out byte for byte as before, which the ``[[rebuilt]]`` entry
of the release's configuration checks on every release run. ``make efci-bsdl`` writes the revision-2 file with the
option into ``build/efci/views``, ``make check-efci-bsdl`` compares both committed files with the generator's
output, and the change's own ``[[rebuilt]]`` entry compares the built file with the committed
``views/barnacle_qm_efci.bsd``.


Resets, scan and BIST
---------------------

The threshold and ``congested`` are reset by the chip reset ``rst_clk_n`` to 0, so after ``rst_n`` nothing is
marked until the host writes the threshold. Both keep their values through the queue reset after BIST, like the
frame cap. While the queue manager is in reset or sweeping, ``free_count`` is 0, so ``congested`` is 1 whenever T is
not 0, but no cell is dequeued until the sweep has ended and the count is 1,024 again, so this marks nothing.

The new flops are on the clk tree and are scan flops on the chains like every other clk flop. Scan shift and
capture load them with test data, so after a scan test the host resets the chip, as for every other register.
Memory BIST does not touch them. EXTEST and the boundary register are unchanged, and the IDCODE register is in the
TCK domain, which is not scanned.

The 18 new flops are created as scan flops and spliced into the existing chains by the change's script, each
between two consecutive clk flops of one chain. A flop is never spliced next to a synchronizer's first stage or
across a lockup latch, so the order of clock domains along every chain stays as it is and no lockup latch is added.
The chains must keep the balance rule of the requirements. The scan check (``scripts/check_scan.tcl``) computes
the spread as the longest chain less the shortest, divided by the shortest, and it must not exceed 2%. Each new
flop goes to the nearest link between two clk flops. A chain that would then exceed the shortest chain by more than
2% takes no further flop, and the flop goes to the nearest link of another chain. On the build of 5a68751 the
chains hold 1,400 to 1,402 registers, so the longest may reach 1,428. All 18 flops on one chain of 1,402 would give
1,420 and a spread of 1.43%, and the rule binds only if the rebuild of 1.0.1 gives other lengths. The script reads
the lengths from the 1.0.1 database before it splices and prints the lengths after.

Scan test of revision 2 therefore differs from revision 1. Every chain that takes a new flop is longer by that
many bits, so a tester program of revision 1 would compare every scan-out bit of those chains at the wrong cycle.
The test procedures give the chain lengths of revision 2 from the scan check's report on the change's final
database beside those of revision 1, and a tester shifts the length of revision 2's longest chain. The BIST and
JTAG procedures are unchanged apart from the IDCODE, but both are written for revision 2 too and checked on its
final netlist (section Build).


RTL changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 58 10 10

   * - file
     - change
     - flops
     - gates
   * - ``rtl/mgmt/mgmt.v``
     - ``IDENTITY`` version 2. Register range 0x2000 to 0x2006 in ``route_of``, a ninth route bit (threshold write)
       in each word's ``word_route``, registered as ``write_threshold`` in FETCH like ``write_cap``. Register
       ``congestion_threshold`` written in DISPATCH beside ``frame_cap`` and kept by ``rst_n`` alone, read at
       address 6 in ``register_value`` (status stays at 5). A threshold write does not set ``failed``. Output
       ``congested`` registered every cycle from ``free_count`` and the threshold.
     - 18
     - 100
   * - ``rtl/egress/cell_tx.v``
     - input ``congested``, and the mark in the load of ``staged_header[2]``. The HEC function, the shift register
       and the output registers are unchanged.
     - 0
     - 2
   * - ``rtl/core/qm_core.v``
     - one net from ``u_mgmt.congested`` to ``u_cell_tx.congested``
     - 0
     - 0
   * - ``rtl/top/tap.v``
     - ``IDCODE_VALUE`` 0x20B0C001, which changes the capture value of ``idcode_shift[29:28]``
     - 0
     - 2

The 18 flops are the 11 threshold bits, ``write_threshold``, ``congested`` and bit 8 of the five ``word_route``
registers. The queue manager, ingress, the frame streamer and the pad ring are not changed. The figures above are
estimates from reading the RTL: about 100 gates, of which some 35 form the 11-bit comparison with its zero test, 11
the threshold's load multiplexers, about 20 the new route bit's decode and selection and about 20 the new read
input. The five ``word_route`` bits have no reset, so their scan flops take a tie cell each. The delta is therefore
about 127 cells (18 flops, 104 gates and 5 ties), 0.34% of the 37,000 logic cells of the build of 5a68751 or 0.40%
of the planned 32,000, and about 0.002 mm2. Synthesis of the patched copy of 59a3490 by Yosys (``read_slang``,
mapped to the kit's typical cells before scan) gives 31,264 cells against the release's 31,124, 140 more, of which
109 are in the management unit.

The engineering change adds more cells than this delta, because it brings in each changed register's whole fan-in
cone from the new synthesis and then removes the old gates that drive nothing. The registers whose next state
changes are ``result[10:0]`` (address 6 of the register multiplexer and the version bits), ``failed``, bit 4 of each
``word_route`` (register read), ``staged_header[2]`` and ``idcode_shift[29:28]``, besides the new flops. The cones of
``result[10:0]`` include the register multiplexer, the read selects and the sum and decrement of ``free_count``. From
reading the RTL the change adds roughly 250 cells and removes roughly 130, an estimate, and the sum behind
``free_count`` is duplicated, since the old one still feeds ingress and ``buf_ok``. The goals of the sign-off
configuration are sized in the change's run record from the patched netlist before the first run.

Timing
~~~~~~

Every new path but the IDCODE's is a clk path at 100 MHz. At the slow corner with 5% OCV a path has about 9.7 ns
after the setup uncertainty.

- ``free_count`` to ``congested``: the sum of the stack count and the two prefetch bits, the 11-bit comparison with
  the threshold and the zero test, about 15 to 20 gate levels, an estimate. The existing path from ``free_count``
  through its decrement and the register multiplexer into ``result`` is of the same kind and meets on the build of
  5a68751, whose worst register path has +0.808 ns at the slow corner. The decision is registered, so that the
  comparison has a whole cycle.
- ``congested`` and the link memory's read register (``ce_pti``) to ``staged_header[2]``: one gate more on a path that
  has no gate in revision 1 apart from buffers. The ``congested`` flop is free to be placed near ``cell_tx``, so
  that the long part of the route lies between two registers.
- The HEC and the cell bus output: unchanged in logic. The HEC is computed from ``staged_header`` flops at the move
  and ``cb_parity`` from the sent byte, so neither path gains a gate. They can only change through routing. On the
  build of 5a68751 the bus outputs meet with +0.047 ns of setup (``cb_parity``, slow) and +0.053 ns of hold
  (``cb_data[3]``, fast), so the change must not reroute the nets of the bus output registers and their delay
  cells, and the bus timing check runs again on its final database.
- Threshold write, threshold read and the route bit: register to register through one multiplexer, as for the
  frame cap.
- The IDCODE capture is in the TCK domain, with a period of 100 ns.

New flops need hold at the fast corner on short local paths and in shift, which the repair step gives them with
delay cells of their own.


Build
-----

The RTL, bench, bench inputs in ``tests/cases``, constraints, flow scripts and sign-off configuration of release
1.0.1 are not edited. Release 1.0.1 carries no RTL patch of its own, so the patched copy is the release's RTL with
the patches of this change and nothing else, and the release's synthesized netlist
(``build/flow/results/ihp-sg13g2/barnacle_qm/base/1_2_yosys.v`` of the 1.0.1 build, the release configuration's
``files.synth``) is the netlist that the change is compared with.

Three kinds of file are edited in place, because they build no database and their defaults keep every output of
the release as it is. The reference model gains a revision option whose default is revision 1, so the model test
still finds every case of ``tests/cases`` equal to the generator's output. The BSDL generator gains the IDCODE
option of section Identity. The documents describe revision 2 beside revision 1. Everything else of the change is
in new files:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``eco/efci/rtl/*.patch``
     - the RTL changes above, one unified diff per changed file, applied with ``patch -p1`` from the top of the copy
   * - ``eco/efci/tb/bench.patch``
     - the run ``+test=efci``, the expected ID and IDCODE of revision 2, the revision-2 BSDL as the jtag run's
       default, 0x2007 in place of 0x2006 as the unknown register address of the mgmt run, and a plusarg that
       names the folder from which the replay run reads its case (``+case_folder=revision_2``)
   * - ``tests/cases/revision_2/``
     - every case of ``tests/cases`` written again by the model at revision 2, the case ``efci``, and the
       revision-2 copies of the jtag run's bad BSDL files, with a README that names the generator and the revision
   * - ``eco/efci/design.json``
     - the design file of the patched copy, with the runs of revision 1 and ``+test=efci`` in the twelve runs that
       the sign-off command allows a bench at most; one run, ``+test=rxclk,command_load``, plays two tests in turn
   * - ``eco/efci/cones.py``
     - the netlists' combinational modules that Yosys compares, and the cones of the changed inputs and new
       registers that the patch stage brings in
   * - ``eco/efci/*.tcl``
     - the change on the released database, one script for each stage below (``patch``, ``sweep``,
       ``place``, ``route``, ``repair``, ``finish``) and the procedures that they share (``common``)
   * - ``eco/efci/frozen_except.py``
     - the ``except`` list of the change's ``[frozen]`` table, written from the change's record
   * - ``mk/efci.mk``
     - the make stages, read by the Makefile's wildcard
   * - ``views/barnacle_qm_efci.bsd``
     - the BSDL file of revision 2
   * - ``signoff/barnacle_qm_efci.toml``
     - the change's sign-off configuration

The release's cases stay revision-1 cases. The mgmt case reads 0x2006 as an unknown address and the cases read the
ID register at version 1, so none of them is replayed on revision 2. Each case's revision is the folder it stands
in, and the model's test checks both folders, each at its own revision.

``make efci-source`` copies ``rtl`` and ``tb`` to ``build/efci/src`` and applies every RTL patch and then the bench
patch there, again only when the hash of the release's sources and the patches changes. The revision-2 cases and
BSDL files are read from the checkout. The stages of ``make efci`` use the flow's stage stamps on stamps of their
own in ``build/efci/flow`` (each stage is run again only when the hash of its inputs or of its own commands
changes) and keep a database of their own, so the change restarts from the stage that changed. They read the
release's final database, its extraction and its synthesized netlist from the release's build folder and never
write there:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - stage
     - work
   * - efci-synth
     - Synthesis of the patched copy by the release's synthesis steps and settings, with ``VERILOG_FILES`` set to
       the copy's files and ``WORK_HOME`` to ``build/efci/flow`` on the make command line, so that neither the
       release's stamps nor its results are touched. Register names are kept as in the release's synthesis. The
       stage lists the new registers that it finds in the netlist and stops if one of the 18 is missing.
   * - efci-patch
     - Works on the final database of release 1.0.1. Both synthesized netlists are flattened, and
       ``eco/efci/cones.py`` writes their combinational cells as two modules whose inputs are the outputs of
       every register, latch, clock gate, memory and pad and whose outputs are those cells' inputs, each named by
       its instance and pin. Yosys (``equiv_make`` and ``equiv_simple``) compares them input by input, so that a
       register is judged by the function of its inputs in terms of the registers and pins before it, whatever
       names the two syntheses gave their gates. An unproven input is taken as changed, which costs only cells.
       Registers are joined by their RTL name, the instance name without the synthesis suffix, which follows the
       reset value (``idcode_shift[28]`` is ``$_SDFFE_PP1P_`` in the release and ``$_SDFFE_PP0P_`` in revision
       2), or by the name of the output where synthesis gave the instance none. A missing name stops the script.
       The changed inputs are disconnected and the new fan-in cones are copied in, buffers left out, back to the
       cells that stay. A gate output that also drives an input that the comparison proved unchanged is not
       copied: the database carries it at that input's net. Each load of a signal of the database joins the
       nearest net of that signal, back through buffers and delay cells to its driver and forward through
       buffers, that has room under the fanout limit of 8 and is neither held nor dont-touch; where every such
       net is full, the nearest one takes it and the repair stage buffers it. New gates and nets are named with
       the prefix ``efci_``. New flops keep the instance names that the patched synthesis gives them, the RTL
       register name with the synthesis suffix as for every flop of the release, so that the sign-off checks find
       them by name. New flops are created directly as scan flops (sg13g2_sdfrbpq_1, with a tie where the RTL has
       no reset), because ``scan_replace`` fails once the power grid is built. Each new flop's clock pin joins the
       nearest leaf of the tree builder's own leaves below the fanout of 8, leaving out the leaves that clock the
       bus output registers and the delayed leaves of the memory pin registers, and each flop is spliced into a
       chain by the rule of section Resets, scan and BIST, its scan enable on the enable net of the register after
       it or the nearest one with room.
   * - efci-sweep
     - Removes the old gates that the disconnected inputs leave without a load. The sweep starts from the drivers
       of those inputs and walks only their fan-in, removing a cell when none of its outputs drives anything and
       repeating until none is left. It never removes a cell without an output pin (antenna diodes, fillers, tap
       cells), a tie cell or any cell of the clock tree (clock buffers, clock gates and the clock slew buffers of
       the mend stage). A tie cell that loses every load is kept and listed, and an antenna diode on a removed net
       is kept without a net. The removed cells are written to the change's record by name, and
       ``make efci-except`` writes them and the new flops into the ``except`` list of the sign-off
       configuration.
   * - efci-place
     - The fillers are removed, and the finish stage places them again. A placement blockage over the bus output
       registers and their delay cells keeps new cells out from under those nets' wires. Every cell of the start
       database is locked, the new cells are placed near their connections and legalized, and the old cells are
       set placed again. The central channel's blockage is soft, so that repair may put repeaters there, and the
       detailed placer does not see it, while the floorplan keeps every other cell out (Specification, section Die size and
       floorplan). On the 1.0.1 database the first legalization left 125 new gates in the channel, where their
       estimates (the centre of their connections, which lie above and below rows B and C) had fallen. The
       stage therefore legalizes twice, as the release's keep-out step does: the second pass holds the new
       repeaters that stand in a soft blockage, takes every other new cell there to the end of the channel on the
       side where most of its other pins stand, two rows out, and legalizes again with the soft blockages made
       hard (``efci_legalize`` in ``eco/efci/common.tcl``). From the middle of the channel the nearest free row is
       about 300 um away, beyond the placer's search of 100 rows, so the cells are moved out first, each to the
       centre of its pins on the side chosen. Both passes keep two sites free on each side of every cell that
       they place: the old cones stood at the channel's north mouth, where the channel's wires fan out on
       Metal2, and their replacements land there too, so that without the padding the route stage's detailed
       router stood at about 3,000 violations, most of them there (run record Revision 2 on the release 1.0.1
       database). For the same reason the second pass also closes the channel's mouths, 60 um to each side of
       the channel and 120 um beyond each end, to the cells that it places.
   * - efci-route
     - ``global_route -start_incremental``, every net whose pins changed in the patch or the sweep made anew (a
       net changed in an earlier session gets no guide otherwise, as the mend stage found),
       ``global_route -end_incremental`` and ``detailed_route``, with antenna repair and routing repeated up to
       three times. The clock tree's non-default rules are taken off for the global route and set again
       afterwards, since its incremental pass stopped with GRT-0183 (heap underflow in maze routing) on a copy of
       the 5a68751 build with them on. The router may move wires of nets that it was
       not given, and wire type FIXED does not stop it, so the stage compares the wires of the bus output nets
       (register to delay cells to pad) and of the clk leaves of their registers with the start database and stops
       if any has changed. Those nets are then held as special nets in the route, the way that the sign-off
       command's notes on engineering changes give.
   * - efci-repair
     - Rounds of repair, each on the extraction of the round before, as in the release's repair stage. The old
       cells stay locked, so only new cells are sized, and buffers and delay cells are added beside them and
       legalized as in efci-place. Antenna repair and routing are repeated where needed, and the held nets are
       compared again after each round.
   * - efci-finish
     - Fillers, supply connection, ``6_1_fill.odb`` with its SDC in the flow variant ``efci``, the final report and
       GDS, then seal ring and fill as for the release.
   * - efci-views
     - The hand-off views of revision 2, written by the release's view targets with the change's database, SPEF,
       GDS and output folder (``build/efci/views``) given on the make command line: the GDS with seal ring and
       fill, the LEF, Liberty at the three corners, the netlists without and with physical cells, the SPEF, the
       mode SDCs, the pin order and the revision-2 BSDL. The netlist of this step is the final netlist on which the
       change's bench, gate-level runs, scan flush and BIST fail run are run.

Until the change's layout passes its own stages, ``make efci-signoff`` makes the change's build, views, sign-off
and own checks after the release's build, and ``make signoff`` runs the release alone. Once it passes,
``make signoff`` runs four parts in this order: the build of release 1.0.1, the release's sign-off and own checks
on its final database, the change's build from that database, and the change's sign-off and own checks on its own
final database. Each sign-off part runs to its end whatever the other gives and keeps its status, and the target
fails at the end if either part failed, so a failing change never keeps the release's checks from running. Make
makes every prerequisite before a recipe, so the change cannot come after the release's checks as a prerequisite
of ``signoff``, and the release's recipe in ``mk/finish.mk``, an input of the release's finish stage, is not
edited. The recipe that runs both parts therefore stands in a make file of the change that the Makefile reads after
``mk/finish.mk`` (it reads ``mk/*.mk`` in name order), ``mk/signoff_efci.mk``. For the goal ``signoff`` alone it
replaces the release's recipe, which make reports, and calls the release's ``signoff-checks`` unchanged and then
the change's build and its checks. The change's own checks are those of the release on the change's final
database (``make efci-checks``): utilization, hold buffers, clock trees, the four-state run, signal layers, slew,
scan chains and flush, bus timing, the BIST fail run on the patched bench, and the floorplan and pads.
Utilization and the floorplan's keep-outs are placement figures: the release judges them on its placed database,
and on its final database the tree, repair and mending cells and the fill would read 56.1% and thousands of
cells in the channel. The utilization and floorplan checks therefore take a change mode (``CHECK_CHANGE_START``,
the final database that the change starts from, and ``CHECK_CHANGE_PLACED``, the release's placed database), in
which utilization is the release's placed cell area plus the standard cell area that the change adds less what it
removes, fill and taps left out, and the keep-outs are judged on the cells that the change adds. Its bad case,
``make efci-floorplan-bad``, puts a new gate in the central channel, which the check must reject for that
alone. ``make efci-views`` writes the change's hand-off views to ``build/efci/views`` by the release's view
targets, with the change's database, SPEF, memory views and GDS named on the make command line, and checks them
as the release's are.


Sign-off configuration
----------------------

``signoff/barnacle_qm_efci.toml`` includes the locked limits file of the release and keeps the release's corners,
modes, exceptions, crossings and port budgets. It differs in these entries:

- ``design`` is ``eco/efci/design.json``, and ``files.synth``, ``files.odb`` and ``files.gds`` name the patched
  synthesis and the final database and GDS of the flow variant ``efci``.
- ``[[rebuilt]]`` pairs ``views/barnacle_qm_efci.bsd`` with its build.
- ``[frozen]`` compares the final layout with the release's final database:

  .. code-block:: toml

     [frozen]
     start = "build/flow/results/ihp-sg13g2/barnacle_qm/eco/6_final.odb"
     keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
     except = [
         # gates of the old cones that the sweep removed, since they drive nothing in revision 2
         "_48224_",
         # registers that revision 2 adds, new sinks of the clk tree
         "u_core.u_mgmt.congestion_threshold[0]$_DFFE_PN0P_",
     ]
     reason = "congestion marking of revision 2: changed cones replaced, new registers added"

  In the command's names ``*`` is the only wildcard and brackets stand for themselves, so ``[8]`` is bit 8 and no
  character class. A flop goes by its instance name, which in this flow is the register's name with the synthesis
  suffix (``$_DFFE_PN0P_`` and the like), and the list names each new flop and each removed gate in full, with
  the database's escapes of brackets taken out. The list between its two marker comments is written by
  ``make efci-except`` (``eco/efci/frozen_except.py``) from the record of the patch and sweep stages, and is
  written again from the release 1.0.1 database. Every entry is checked against the first ``frozen`` run, in which
  each must match at least one cell, and a name that matches nothing fails the check, so a stale entry cannot pass
  unseen.

  ``logic`` and ``netlist`` are left out because the function changes, and ``base_layers`` because new cells need
  new base layers.
- ``[[goal]]`` rows for ``cells_added``, ``cells_moved`` (value 0) and ``nets_rerouted``. ``cells_added`` counts
  every cell of the final database that the start database lacks, so the flow's own cells count besides those of
  the patched netlist. Its bound is sized before the first run as the new cells of the patched netlist (copied
  cones, new flops and their ties, counted by the patch stage) plus a stated allowance for the flow's cells: two
  delay cells per new flop for hold in func and shift, one repair buffer per ten new gates, one antenna diode per
  ten new nets, one clk leaf buffer, and three fillers per new cell for the gaps that the finish stage fills under
  new names. ``nets_rerouted`` is bounded by the new nets and the nets whose pins changed, counted in the patched
  database, plus two nets per allowed repair cell. Whether the command counts fillers in ``cells_added`` is read
  from the first run's figures and written in the record, and the bounds are not changed after that run.
- ``signoff/pending`` gains the row ``barnacle_qm_efci:routing:top_layer``, the release's 'tool:' row under the new
  configuration's name.

The command's ``[frozen]`` table has a single reason, so the reason of each group of ``except`` names stands in a
comment above it.


Verification
------------

The run ``+test=efci`` is written from this document and the interface. It drives the chip only through its pins,
and the cell monitor checks the HEC and parity of every cell.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - checks
   * - registers
     - 0x2006 reads 0 after ``rst_n``. A write of all 44 data bits reads back 0x7FF, writes of 0, 1, 1,022, 1,023,
       1,024, 1,025 and 2,047 read back as written, 0x2007 fails, and the ID register reads 0x0B0C0208.
   * - marking on and off
     - With T = 2,047 every user-data cell is marked and every PTI 1xx cell is unchanged. With T = 0 no cell is
       marked, also with the buffer at its reserve. Cells received with PTI 010 and 011 leave unchanged at both.
   * - exact crossing, line quiet
     - A lone cell at T = 1,022 (not marked) and at 1,023, 1,024 and 1,025 (marked). A drain of backlogs behind
       ``cb_xoff`` with T inside their range, the marks switching off at the cell that the drain case of the
       interface's section Congestion marking gives.
   * - exact crossing, mid-traffic
     - A frame-mode circuit's long partial frame lowers the free count by one per frame cell while cell-mode cells
       pass between its cells, spaced so that each is dequeued before the next cell takes a buffer. Marking
       switches on at the cell given by the rule, and is off again for cells sent after the frame has left the frame
       bus.
   * - random traffic
     - Cells and frames at line rate with T near the running free count. The bench bounds the free count at each
       cell's decision from the line and bus events, requires the exact mark wherever the bound lies on one side of
       T, accepts either mark elsewhere, and prints how many cells it could not judge.
   * - threshold write in flight
     - Writes under ``cb_xoff`` with a backlog queued, the cell on the bus paused in mid-cell: the two cells in the
       serializer keep the old setting, every later cell follows the new one. With ``cb_xoff`` low the marks
       switch once in cell order.
   * - empty buffer
     - With T = 1 and no cell free (the buffer filled behind ``cb_xoff`` to the reserve, and the reserve taken by
       replies that ``fb_xoff`` holds on the frame queue), the next cell dequeued is marked. The same set-up at
       T = 0 marks nothing. 0x2003 cannot be read there, since a management cell that finds no cell free is
       dropped, which the run checks through ``mgmt_drops``.
   * - frame bus
     - Frames of frame-mode circuits and management replies byte for byte at T = 2,047, label bytes included.
   * - BIST and reset
     - The threshold is kept through a BIST and marking resumes after the tables are reloaded. ``rst_n`` clears it.
   * - JTAG
     - IDCODE 0x20B0C001, agreeing with ``views/barnacle_qm_efci.bsd``.

The run must fail on the revision-1 RTL, where 0x2006 fails and no cell is marked, and the change's record keeps
that failing output once. It must pass on the patched RTL, on its synthesized netlist and on the final netlist of
the change. The eleven runs of revision 1 pass on revision 2 with the bench patch, which changes only the expected
identity, the BSDL that the jtag run reads, the unknown address and the replay run's case folder. With the
release's bench on the patched RTL of 59a3490 (``make sim`` with a design file that names the patched copy), eight
of the twelve runs pass, with every figure as on the release's RTL. The exhaust run fails on the ID register's
version, the mgmt run on the ID register and on the reply to its write of 0x2006, which revision 2 accepts, and the
resets and jtag runs on the IDCODE. These are the expectations that the bench patch changes.

Each revision-2 case is replayed by ``+test=replay +case=NAME +case_folder=revision_2``. These runs cannot stand in
the design file, which already holds the twelve runs that the sign-off command allows, so they are outside its
bench, gatesim, coverage and mutants checks. ``make efci-sim`` runs them on the patched RTL after the design file's
runs and the BIST fail run, and ``make efci-sim TEST="replay +case=NAME +case_folder=revision_2"`` runs one alone.
On the change's synthesized and final netlists they are run by the change's gate-level make target, beside the
efci run.

The jtag run's bad BSDL cases need their own revision-2 copies. The release's wrong-IDCODE case holds version 2,
which is the right IDCODE of revision 2, so revision 2's case holds version 1 and must fail with the line that
reports 0x20B0C001 against 0x10B0C001. ``make efci-jtag-bsdl-bad`` runs the three copies.

The reference model gains the threshold and a revision option whose default, 1, keeps every existing case in
``tests/cases`` as it is. At revision 2 it reads 0x2006 as the threshold and the ID register at version 2, and marks
by the rule of the interface's section Congestion marking. The model has no notion of time, so it takes F at a
cell's dequeue as 1,024 less the cell itself and the cells of partial frames, at that cell's place in line order.
That is the chip's count when every earlier cell, frame and reply has left and no later cell has taken a buffer,
which the case ``efci`` of ``tests/cases/revision_2`` ensures by spacing its cells with idle cells and keeping the
six cell times after each command cell. Its replay run compares it byte for byte. The model's test checks
``tests/cases`` at revision 1 and ``tests/cases/revision_2`` at revision 2, each against the generator's output.

The scan chains of revision 2 are checked by the release's scan check and flush on the change's final database,
with the lengths that the check reports there, and BIST by the BIST fail run on the change's final netlist. The
change's hand-off views are checked as the release's are (``check-views``), and the revision-2 BSDL by the change's
``[[rebuilt]]`` entry.

Coverage and mutants run on the change's configuration with the same bars. The interface, the specification, the
reference model's description and the unit documents of management, the bus serializers and the test logic
describe revision 2 beside revision 1, and the plan is reviewed before its RTL is written, its findings entered in
the design review table.


Hazards
-------

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - hazard
     - handling
     - covered by
   * - ``free_count`` - 1 taken in 11 bits, as the free cells register does, wraps to 2,047 when no cell is free,
       so an empty buffer would never be marked
     - Marking is defined by ``free_count`` <= T with T not 0, never through a subtraction. The register is never
       read with no cell free.
     - efci, empty buffer
   * - a comparator on 10 bits of T, or one without the zero test, still marks at T = 2,047 and never at T = 0 with
       a cell free
     - marking checked at T = 1,024 and 1,025 and at T = 0 with no cell free
     - efci, exact crossing and empty buffer, and the mutants
   * - the count changes in the cycle of the comparison (a take or a push of cycle 7)
     - the decision is registered, so a change of cycle 7 counts from cycle 8
     - efci, exact crossings
   * - the threshold or the count changes while a cell is staged or on the bus
     - the mark is loaded into ``staged_header`` with the cell and the HEC computed from it at the move
     - efci, threshold write in flight
   * - ``congested`` is 1 during the queue reset and the sweep when T is not 0
     - No cell is dequeued then. T itself is kept, as the frame cap is.
     - efci, BIST and reset
   * - the mgmt run and the mgmt case of ``tests/cases`` take 0x2006 as an unknown address, and every case reads
       the ID register at version 1
     - The bench patch moves the run to 0x2007. The release's cases stay revision-1 cases, and the model writes
       revision-2 copies into ``tests/cases/revision_2``.
     - mgmt run on revision 2, replay runs of the revision-2 cases, model test
   * - the release's wrong-IDCODE BSDL case is the right IDCODE of revision 2
     - a revision-2 bad case with version 1
     - the revision-2 BSDL bad cases
   * - ``scan_replace`` fails once the grid is built
     - new flops are created as scan flops and spliced into chains by the change's script
     - scan chain check and flush on the change's final database
   * - a clk leaf net has no room under the fanout limit of 8
     - The flop takes another leaf nearby. A new leaf buffer, if one is needed, is listed under ``except``.
     - clock tree check, ``frozen``
   * - rerouted nets, a new sink on a bus register's clk leaf or a new cell under a bus net's wires disturb the bus
       outputs (+0.047 ns setup, +0.053 ns hold on 5a68751)
     - Those leaves are left out of the leaf choice, a blockage keeps new cells away, and the bus nets' wires are
       compared with the start database after routing and after each repair round.
     - bus timing check, the route stage's comparison
   * - the sweep of dead gates takes antenna diodes, fillers, ties or clock tree cells, which drive nothing or lose
       their loads
     - The sweep walks only the fan-in of the disconnected D pins and never removes a cell without an output, a tie
       or a clock tree cell.
     - antenna check, ``frozen``
   * - the new flops lengthen the chains, so a tester program of revision 1 is out of step
     - chain lengths of revision 2 in the test procedures, splicing within the 2% spread
     - scan chain check and flush on the change's final database
   * - a failing change stops the release's checks in ``make signoff``
     - The release's checks run first, each part keeps its status and the target fails at the end.
     - the ``make signoff`` record
   * - the flow's own cells (repair, hold, antenna, leaf buffer, fillers) count as added cells
     - The goals are sized with a stated allowance for them.
     - the first sign-off run's figures
   * - the names of removed gates come from the 1.0.1 database, so a rebuild that renames them makes the
       ``except`` list stale
     - the change's record lists them from the database that ``make`` rebuilds, and ``frozen`` fails on a
       stale name
     - ``frozen``
   * - whether removed fillers count as removed cells under ``placement``
     - Fillers are taken out and put back by the change's own steps. If the first ``frozen`` run lists them,
       they go under ``except`` by the names it prints.
     - ``frozen``
   * - the patched synthesis merges or renames registers unlike the release's, so cones are joined to the wrong
       nets
     - Registers are joined by name only, and a missing name stops the script. New flops keep their synthesized
       names, so the ``except`` patterns find them.
     - ``equiv``, ``rtl``, ``frozen``
   * - both configurations' bench runs in CI double the bench time against the 20-minute aim
     - CI runs the function checks of both, and the time is recorded
     - CI record
