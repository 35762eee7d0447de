Trial synthesis: merged macro pin registers
===========================================

The trial placement reported 7 ns transitions on the BIST address pins of every macro::

   u_core.u_mem_look0.u_macro/A_BIST_ADDR[6]    0.60    7.76   -7.17 (VIOLATED)
   u_core.u_mem_pay0.u_macro/A_BIST_ADDR[6]     0.60    7.70   -7.11 (VIOLATED)

The netlist held 10 BIST address pin registers in all, those of the descriptor wrapper and of lookup way 0.
Flat synthesis had merged the equal BIST pin registers of all 13 wrappers, since they load the same
broadcast signals, so two flops drove thirteen macros across the whole die. A ``(* keep *)`` on the
register does not stop this (checked with Yosys on a two-instance example: one flop was left).

Fix: ``SYNTH_KEEP_MODULES`` in ``flow/config.mk`` keeps the 13 memory wrappers as their own
modules, so every macro keeps its own pin registers. The slang frontend names each instance's
module after its path (``sram_1024x64$barnacle_qm.u_core.u_mem_pay0``), and the list is written so.
Macro instances are then named ``u_core.u_mem_pay0/u_macro``, and the flow's scripts match both
separators.

================================  ===========  ===========
figure                            flat         wrappers kept
================================  ===========  ===========
BIST address pin registers        10           126
flip-flops                        6,333        7,856
cell area at placement            0.706 mm2    0.808 mm2
crossing nets                     253          321
overflowing gcells                0            0
================================  ===========  ===========

The area grows with the trial logic's wide pin registers, and the real wrappers will differ.
