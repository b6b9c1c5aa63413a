# what the two grades of the metal revision status_enabled share beyond the
# block's settings; only these configurations include it, since the base's
# copy_enable crosses nothing

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_receive.copy_enable*"]
reason = "the core's copy of CTRL.ENABLE, read as STATUS.ENABLED on apb_pclk through the two flip-flops of spare island ctl0"
