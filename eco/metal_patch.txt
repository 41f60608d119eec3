# Spare mapping of release 1.6's change onto release 1.5's layout
#
# register LABEL RTL_NAME: a spare SDFHx1 that becomes the register
# gate LABEL KIND PIN=SOURCE...: a spare cell of the cluster mix
# point LABEL INSTANCE/PIN GATE: the pin leaves its net for the gate's output, and the net becomes source cut:LABEL;
# the patched netlist must then equal today's at every changed point that the patch step lists.
# An AO22 used as an OR ties its second A input high, which halves the load on the old net.
#
# Sources: load:INSTANCE/PIN is the net at an input pin, drive:INSTANCE/PIN the net of an output pin,
# gate:LABEL a spare's output, qn:LABEL the new register's output, tie:hi the cluster's tie-high net.
# Gates are placed in the order given, each in the nearest free cluster; kind reset is the AND2 of the
# register's own cluster, whose output already drives the flop's D.

register hold_on_loss u_cfg_status.u_registers.hold_on_loss$_SDFFE_PP0P_

# next state of CONTROL bit 7: write ? lane 1 bit 7 : bit, then the synchronous reset
gate hold_next aoi22 A1=copies:u_cfg_status._2929_ A2=drive:u_cfg_status.u_parser.buffer[39]$_DFFE_PP_/QN B1=copies:u_cfg_status._2930_ B2=qn:hold_on_loss
gate hold_reset reset A=gate:hold_next B=copies:_0002_

# soft_hold: set by a loss while bit 7 is 1
gate loss nor2 A=qn:hold_on_loss B=drive:_0780_/Y
gate hold_set ao22 A1=cut:soft_hold A2=tie:hi B1=copies:_0002_ B2=gate:loss
point soft_hold u_cfg_status.u_registers.soft_hold$_SDFFE_PP0P_/D hold_set

# read value bit 7 of CONTROL
gate read7_term nor2 A=load:u_cfg_status._5920_/B2 B=qn:hold_on_loss
gate read7 ao22 A1=cut:read7 A2=tie:hi B1=gate:read7_term B2=load:u_cfg_status._7508_/B1
point read7 u_cfg_status.u_readback.value_data[7]$_DFFE_PP_/D read7

# ID revision bit 8, with the tie-high constant; _6820_ drives the ID select
gate read8 ao22 A1=cut:read8 A2=tie:hi B1=drive:u_cfg_status._6820_/Y B2=tie:hi
point read8 u_cfg_status.u_readback.value_data[8]$_DFFE_PP_/D read8
