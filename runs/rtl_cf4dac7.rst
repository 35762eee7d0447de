RTL change set of cf4dac7: CAM of 8 entries, forwarded empty decision
=====================================================================

Two RTL changes after the freeze at ab084c2, each with a review entry. The CAM has 8 entries instead of 16, the count
from 8 to 32 that comes nearest the planned size (entry 65). The queue manager's empty decision of a forwarded read
is taken a cycle earlier, from two flops of its own, since the forwarding select that it waited for led the worst
setup path of the aa61a90 build (entry 66)::

     3.7115 ^ u_core.u_qm.u_queue.forward_queue$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
     4.6861 ^ u_core.u_qm.u_queue.forward_queue$_DFF_PN0_/Q      318.6 fF, slew 1.016
     7.1638 ^ fanout14353/X (sg13g2_buf_1)                        after four more buf_1 fanout stages
    12.4040 ^ u_core.u_qm.u_queue.link_req$_DFF_PN1_/D            -0.4506 slack, slow corner

``forward_empty`` and ``forward_filled`` are loaded with ``desc_wdata`` from the same next-state data, so
``forward_empty || forward_filled`` equals ``forward_queue`` and ``forward_empty`` equals the forwarded count's zero
test in every cycle. The assertion ``forward_decision`` in rtl/qm/qm_queue.v checks both in every simulated cycle of
every bench run.

Results
-------

=====================================  ==============================  ==============================
item                                   before (457dfce, 16 entries)    cf4dac7 (8 entries)
=====================================  ==============================  ==============================
hash placement test, label sets        20, mean 2.45, at most 6        2,000, mean 1.96, at most 8
bench runs on the RTL                  11 of 11                        11 of 11
bench items (sign-off bench check)     16 of 16                        16 of 16
coverage, lines / branches             98.8% / 96.7%                   98.8% / 96.7%
mutants, all / control                 28 of 30 / 18 of 20             27 of 30 / 18 of 20
gate-level runs, synthesized netlist   11 of 11                        11 of 11
dequeue / enqueue cycles               23.82 / 23.95                   23.82 / 23.95
=====================================  ==============================  ==============================

The bench, coverage and mutants figures are sign-off's (``--only lock,design,bench,mutants,coverage`` at cf4dac7);
the gate-level runs are sign-off's gatesim check on the synthesized netlist of the build of 314930f, whose RTL is
that of cf4dac7. The final netlist's runs wait for that build.

The mutant set that sign-off draws changed with the RTL. Its survivors at cf4dac7 are the collar fail bit of
u_mem_reas stuck at 0 (no run plants a memory fault), the missing resets of ``table_read_stage`` and of
``management_modify``, bit 2 of the ingress ``reads_left`` decrement inverted, and the CAM valid bits left set by the
initialization sweep's clear. The last is new: no run reads a CAM entry after a sweep. The size of the design
after the change is in the record of the next build.
