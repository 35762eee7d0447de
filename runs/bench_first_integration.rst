First bench runs on the integrated RTL
======================================

The testbench (``make sim``) was first built on the integrated RTL at commit 4bce9ea. Every run failed.

Resets held from time zero
--------------------------

The bench drove ``rst_n`` and ``trst_n`` low from time zero. An asynchronous reset that never falls is not seen by
the simulator, and TCK does not run at power-up, so the TAP kept its initial instruction register of 0000, which is
EXTEST. The boundary register then drove every output pad to 0::

   [3980000] ERROR power-up: IDCODE reads 00000000 from the first tck edge after trst_n
   [10190000] ERROR cell bus: cb_parity 0 for cb_data 00

The bench now starts with both resets high and lowers them 1 ns later, as a board does at power-up. The RTL was
not changed for this.

Hash columns
------------

The bench computed the lookup hashes from the first definition (one column stride for every way). The RTL and the
model had moved to strides 1, 3, 5 and 7 after the model's placement test (review entry 29). The bench placed
entries at indices where the RTL never looked::

   [1119435000] ERROR management in mid-traffic: lookup_misses rose by 17, expected 0

Command cells back to back
--------------------------

With the rest fixed, the workload run lost the reply to one command cell in eight. The bench sent command cells
back to back at line rate. A command cell with five circuit commands takes about 150 cycles (one queue manager
round a command), the receive FIFO holds two cells, and a probe on the receive side showed the third cell dropped
at the FIFO::

   18218000 P FIFO DROP
   [21670000] ERROR frame bus: reply word 0 is 110120001f90a4af, expected 1009a04d155f7810

The interface specification now asks the host to leave six cell times after each command cell (review entry 34),
and the bench's host follows it.

Ingress without a buffer
------------------------

Ingress dropped a frame cell that found no buffer itself, so the queue manager never freed the partial frame (review
entry 30). Ingress now offers such a cell with ``enq_nobuf`` and the queue manager applies the frame rule.

Result at commit 3a9993d
------------------------

=============  ============  ==============================================================
run            result        first error
=============  ============  ==============================================================
workload       pass          FIGURE dequeue_cycles 23.78, bist 682,815 to 798,165 ns
mgmt           pass
resets         pass
xoff           pass
jtag           pass
delineation    fail          sync kept after seven errored headers
frames         fail          frame of 328 bytes, expected 50 (frame cap case)
exhaust        fail          no cell-mode cell lost when one was sent with no buffer
overload       fail          25.18 cycles per accepted cell, goal 24
bist           fail          a 48-byte frame ends with fb_err
rxclk          fail          watchdog, the run does not finish
=============  ============  ==============================================================
