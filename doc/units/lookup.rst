Lookup
======

The lookup finds the circuit of a cell from its VPI and VCI. It reads four ways of 512 entries in parallel, each at
the index given by its own hash of the label, and compares the label with an overflow CAM of ``CAM_ENTRIES`` flop
entries at the same time. Every request is answered exactly ``LOOKUP_LATENCY`` = 6 cycles later, hit or miss, so
requests may follow each other in every cycle. The host fills the ways and the CAM through the management port. The
four ways are the wrappers ``u_mem_look0`` to ``u_mem_look3`` (``sram_512x64``), which the core instantiates; the
lookup drives their functional ports.

Entries
-------

A way entry and a CAM entry have the same 39-bit format, stored in bits 38:0 of a way word with bits 63:39 zero.

.. table:: Entry format

   =======  =======  =========================================
   bits     field    content
   =======  =======  =========================================
   38       valid    1 for an entry in use
   37:26    VPI      label
   25:10    VCI      label
   9:0      circuit  circuit number returned on a hit
   =======  =======  =========================================

A hit is a valid entry whose VPI and VCI equal the request's. Way 0 has priority over way 1, way 1 over way 2 and so
on, and the ways over the CAM, in which entry 0 has priority. The host places each label once, so priority only
matters for a table written twice.

Hash
----

The key is the 28-bit ``{VPI, VCI}``. Each way has its own XOR-fold matrix from the 9-bit Galois LFSR
x^9 + x^4 + 1, with a different column stride per way, so that two keys that share a slot in one way seldom share
it in another. The definition and the column table are in :doc:`lookup_hash`. The RTL computes the columns with a
constant function from that definition, so each index bit is one XOR tree over the key bits that its row selects.

Pipeline
--------

.. table:: A request in cycle 0

   =====  ==============================================================================================
   cycle  work
   =====  ==============================================================================================
   0      ``lk_req``, ``lk_vpi`` and ``lk_vci`` from ingress
   1      request registers; four hashes; CAM compare of every entry
   2      way request registers drive ``look_req`` and ``look_addr``; CAM priority select
   3      wrapper pin registers; the macros read at the end of the cycle
   4      macro access; wrapper read registers at the end of the cycle
   5      ``look_rdata`` valid; four label compares, priority over the ways and the CAM
   6      ``lk_rsp``, ``lk_hit`` and ``lk_circuit``
   =====  ==============================================================================================

The request, the key and the CAM result travel down the pipeline in registers, so nothing stalls it. An assertion in
the RTL checks that ``lk_rsp`` in every cycle equals ``lk_req`` six cycles earlier, against its own history of
``lk_req``.

Table access and clearing
-------------------------

The way request registers of cycle 2 are shared. A lookup takes them whenever it is in cycle 1. Otherwise the
initialization clear takes them, and otherwise an open management access does.

``init_start`` starts the clear. It writes zero to the same index in all four ways in every cycle not taken by a
lookup, from index 0 to 511, so it ends within 512 cycles while ingress drops every cell during the sweep. It also
clears the valid bits of the CAM. The chip reset clears the CAM valid bits too. The label and circuit of each CAM entry sit behind their own
``clock_gate``, opened by a management write to that entry. The way contents are not reset, and
the queue reset after BIST is followed by the sweep, which clears them.

A management access is a one-cycle ``lm_req`` with ``lm_write``, ``lm_addr`` and ``lm_wdata``, which must hold no
other request open. ``lm_addr`` 0 to 2047 is way ``lm_addr[10:9]``, index ``lm_addr[8:0]``, and 2048 + e is CAM
entry e.

.. table:: Management access

   ==========  =====================================================================  =================
   access      timing                                                                 ``lm_error``
   ==========  =====================================================================  =================
   way write   issued in the first free cycle, ``lm_done`` one cycle after that       0
   way read    issued in the first free cycle, ``lm_done`` and ``lm_rdata`` five      0
               cycles after that
   CAM write   ``lm_done`` two cycles after ``lm_req``                                1 at or above
                                                                                      CAM_ENTRIES
   CAM read    ``lm_done`` and ``lm_rdata`` two cycles after ``lm_req``               as for a write
   ==========  =====================================================================  =================

A write is seen by every lookup requested after its ``lm_done``. A failed CAM access writes nothing and returns 0.
The management unit issues a table access only between two cells, so lookups and table writes meet in line order.

Ports
-----

.. table:: lookup (parameter CAM_ENTRIES, 8 to 32, default 8)

   ============  ====  =====  =================================================================================
   port          dir   width  function
   ============  ====  =====  =================================================================================
   clk           in    1      core clock
   rst_n         in    1      clk domain chip reset, clears the CAM valid bits
   queue_rst_n   in    1      ``rst_queue_n``, resets the pipeline, the clear and the management access
   scan_en       in    1      opens the CAM entry clock gates for scan shift
   lk_req        in    1      lookup request, any cycle
   lk_vpi        in    12     VPI
   lk_vci        in    16     VCI
   lk_rsp        out   1      response, exactly six cycles after ``lk_req``
   lk_hit        out   1      hit, with ``lk_rsp``
   lk_circuit    out   10     circuit of the hit, with ``lk_rsp``
   lm_req        in    1      one-cycle management request
   lm_write      in    1      1 write, 0 read
   lm_addr       in    12     0 to 2047 ways, 2048 + e CAM entry e
   lm_wdata      in    39     entry to write
   lm_done       out   1      one cycle, access complete
   lm_rdata      out   39     entry read, with ``lm_done``
   lm_error      out   1      CAM entry out of range, with ``lm_done``
   init_start    in    1      one-cycle start of the clear
   look_req      out   4      way w request, to ``req`` of ``u_mem_look<w>``
   look_write    out   4      way w write, to ``write``
   look_addr     out   36     way w index in bits 9w+8:9w, to ``addr``
   look_wdata    out   256    way w data in bits 64w+63:64w, to ``wdata``
   look_wmask    out   256    all ones, to ``wmask``
   look_rdata    in    256    way w read data in bits 64w+63:64w, from ``rdata``
   ============  ====  =====  =================================================================================
