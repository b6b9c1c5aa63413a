# STATUS[2] ENABLED and STATUS[7:4] REV = 1, from the spares of ctl0, the
# control island beside the register file. The nets below are those of
# release 1.3's routed block. The flip-flops have only QN, and each register
# keeps its sense in synthesis, so a register's QN net carries its inverse.
#
# tapped nets, and what each carries
#   _00478_  QN of u_ctrl.u_receive.copy_enable: ~copy_enable, clk domain,
#            0 in a core reset leaves it at 1
#   _02064_  AO21 of pready, penable and ~psel: ~respond, low while a
#            transfer's first cycle is answered (respond = psel & ~complete)
#   _02074_  OR3 of paddr[11:4] != 0, paddr[3] and the CTRL decode:
#            ~(index == STATUS), low for a STATUS address
#   _02084_  the next state of prdata[2] so far: respond & ERROR &
#            LOAD_BANK, true sense
#   _02086_  the next state of prdata[4] so far: respond & CTRL & FORMAT[0],
#            true sense

net status_copy_enable
net status_enabled_meta_n
net status_enabled
net status_read
net status_prdata2
net status_prdata4_n
net status_prdata4

# the copy in true sense, so that the synchroniser's two inverting stages
# return it: inv0 takes ~copy_enable from the register's QN
disconnect spare_ctl0_inv0 A
connect spare_ctl0_inv0 A _00478_
connect spare_ctl0_inv0 Y status_copy_enable

# synchroniser on apb_pclk, the island's two flip-flops side by side; SE and
# SI stay on the island's tie-low net, so both are plain flip-flops
disconnect spare_ctl0_dff0 D
connect spare_ctl0_dff0 D status_copy_enable
connect spare_ctl0_dff0 QN status_enabled_meta_n
disconnect spare_ctl0_dff1 D
connect spare_ctl0_dff1 D status_enabled_meta_n
connect spare_ctl0_dff1 QN status_enabled

# a STATUS read being answered: ~(~respond | ~STATUS)
disconnect spare_ctl0_nor20 A
disconnect spare_ctl0_nor20 B
connect spare_ctl0_nor20 A _02064_
connect spare_ctl0_nor20 B _02074_
connect spare_ctl0_nor20 Y status_read

# prdata[2] takes ENABLED on a STATUS read: AO22 of (read, ENABLED) and
# (old next state, 1)
disconnect spare_ctl0_mux0 A1
disconnect spare_ctl0_mux0 A2
disconnect spare_ctl0_mux0 B1
disconnect spare_ctl0_mux0 B2
connect spare_ctl0_mux0 A1 status_read
connect spare_ctl0_mux0 A2 status_enabled
connect spare_ctl0_mux0 B1 _02084_
connect spare_ctl0_mux0 B2 spare_ctl0_one
connect spare_ctl0_mux0 Y status_prdata2
disconnect u_ctrl.u_apb_regs.prdata\[2\]$_SDFF_PP0_ D
connect u_ctrl.u_apb_regs.prdata\[2\]$_SDFF_PP0_ D status_prdata2

# prdata[4] reads 1 on a STATUS read, REV = 1: AOI21 of (read, 1) and the
# old next state, then inv1
disconnect spare_ctl0_aoi210 A1
disconnect spare_ctl0_aoi210 A2
disconnect spare_ctl0_aoi210 B
connect spare_ctl0_aoi210 A1 status_read
connect spare_ctl0_aoi210 A2 spare_ctl0_one
connect spare_ctl0_aoi210 B _02086_
connect spare_ctl0_aoi210 Y status_prdata4_n
disconnect spare_ctl0_inv1 A
connect spare_ctl0_inv1 A status_prdata4_n
connect spare_ctl0_inv1 Y status_prdata4
disconnect u_ctrl.u_apb_regs.prdata\[4\]$_SDFF_PP0_ D
connect u_ctrl.u_apb_regs.prdata\[4\]$_SDFF_PP0_ D status_prdata4
