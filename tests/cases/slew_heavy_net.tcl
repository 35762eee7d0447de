# 3 pF of wire on the queue manager's link request, far beyond what its register can drive in 1.0 ns
set_load 3.0 [get_nets -of_objects [get_pins -hierarchical u_core.u_qm.u_queue.link_req*/Q]]
