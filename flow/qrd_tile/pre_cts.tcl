# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and above at 19, so the tree is built against M5.
set_wire_rc -clock -layer M5

# Left to itself the builder characterizes BUFx24 alone and puts it at every
# level, leaves included. On the workload those buffers drew 1.15 of the
# tile's 4.25 mW in release 1.2, most of it on the free-running branch that
# feeds the clock gates and the ungated registers.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
